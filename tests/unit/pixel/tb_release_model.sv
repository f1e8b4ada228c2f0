// Ingest model: releases one group a cycle at most, only on the cycle
// after hist_ok was seen, none in the turn_cycles after a band's last
// group (the ingest's band-start beat), and follows each group down the
// pipeline
module tb_release_model
  import fru_pkg::*;
  import tb_pixel_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  int          width,
  input  int          bands,
  input  int          stall_percent,
  input  int          turn_cycles,
  input  logic        hist_ok,
  input  logic [7:0]  base_slot,
  input  logic        drop,
  input  int          drop_cycles,
  input  int          resume_frame,
  input  int          stop_frame,
  output logic        grp_valid,
  output group_t      grp,
  output logic [11:0] next_x,
  output logic        next_eye,
  output logic        mot_valid,
  output logic [71:0] mot,
  output logic        smp_dropping,
  output record_t     record_8,
  output record_t     record_9,
  output record_t     record_11,
  output record_t     record_12,
  output int          releases,
  output int          frame
);

  record_t line [1:12];
  int      eye;
  int      band;
  int      x;
  int      g;
  bit      tready;
  bit      want;
  bit      dropping;
  int      drop_count;
  int      turn;

  function automatic group_t group_of(input record_t r);
    group_t q;
    q.frame_first = (r.eye == 0) && (r.band == 0) && (r.x == 0) && (r.g == 0);
    q.band_last = (r.x == 12'(width - 1)) && (r.g == 3'd7);
    q.eye = r.eye;
    q.band = r.band;
    q.x = r.x;
    q.g = r.g;
    q.width4 = 10'(width / 4);
    q.bands = 8'(bands);
    q.nb = r.nb;
    return q;
  endfunction

  initial begin
    for (int i = 1; i <= 12; i++) begin
      line[i] = '0;
    end
    frame = 0;
    eye = 0;
    band = 0;
    x = 0;
    g = 0;
    tready = 0;
    want = 0;
    dropping = 1;
    drop_count = 4;
    turn = 0;
    releases = 0;
  end

  always @(posedge clk) begin
    record_t fresh;
    fresh = '0;
    if (line[2].valid) begin
      line[2].base = line[2].eye ? base_slot[7:4] : base_slot[3:0];
    end
    if (!rst_n) begin
      for (int i = 1; i <= 12; i++) begin
        line[i] = '0;
      end
      tready = 0;
      dropping = 1;
      drop_count = 4;
      frame = resume_frame;
      eye = 0;
      band = 0;
      x = 0;
      g = 0;
      turn = 0;
    end else begin
      if (turn > 0) begin
        turn--;
      end else if (tready && want && !dropping && frame < stop_frame) begin
        fresh.valid = 1'b1;
        fresh.frame = 16'(frame);
        fresh.eye = 1'(eye);
        fresh.band = 8'(band);
        fresh.x = 12'(x);
        fresh.g = 3'(g);
        for (int k = 0; k < 3; k++) begin
          fresh.mot[24*k +: 12] = 12'(motion());
          fresh.mot[24*k+12 +: 12] = 12'(motion());
        end
        fresh.nb = 27'($urandom);
        releases++;
        g++;
        if (g == 8) begin
          g = 0;
          x++;
        end
        if (x == width) begin
          x = 0;
          turn = turn_cycles;
          eye ^= 1;
          if (eye == 0) begin
            band++;
          end
          if (band == bands) begin
            band = 0;
            frame++;
          end
        end
      end
      for (int i = 12; i > 1; i--) begin
        line[i] = line[i-1];
      end
      line[1] = fresh;
      if (drop) begin
        dropping = 1;
        drop_count = drop_cycles;
        frame = resume_frame;
        eye = 0;
        band = 0;
        x = 0;
        g = 0;
        turn = 0;
      end else if (dropping && drop_count > 0) begin
        drop_count--;
      end else begin
        dropping = 0;
      end
      tready = hist_ok && !dropping;
      want = $urandom_range(0, 99) >= stall_percent;
    end
    grp_valid <= line[2].valid;
    grp <= group_of(line[2]);
    mot_valid <= line[7].valid;
    mot <= line[7].mot;
    record_8 <= line[8];
    record_9 <= line[9];
    record_11 <= line[11];
    record_12 <= line[12];
    next_x <= 12'(x);
    next_eye <= 1'(eye);
    smp_dropping <= dropping;
  end

endmodule
