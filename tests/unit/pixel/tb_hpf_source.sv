// Prefetch stream model: pairs of 14 beats in band-column order, bursts
// kept whole, with one corrupted pair start or one gap on request. A band
// starts only once its place in stream order is at most open_band.
module tb_hpf_source
  import tb_pixel_pkg::*;
(
  input  logic         clk,
  input  logic         run,
  input  int           width,
  input  int           bands,
  input  int           idle_percent,
  input  int           bad_pair,
  input  int           gap_pair,
  input  int           gap_cycles,
  input  int           open_band,
  output logic         tvalid,
  input  logic         tready,
  output logic [255:0] tdata,
  output logic [21:0]  tuser,
  output int           frame,
  output int           pairs_sent
);

  int eye;
  int band;
  int pair;
  int beat;
  int idle;
  int gap;

  task automatic load_beat();
    for (int lane = 0; lane < 4; lane++) begin
      int row;
      int column;
      row = 2 * beat - 2 + lane / 2;
      column = 2 * pair + lane % 2;
      tdata[64*lane +: 64] <= {24'(texel(frame + 1000, eye, band, row, column)), texel(frame, eye, band, row, column)};
    end
    if (beat == 0) begin
      tuser <= {8'(band), 1'((eye == 0) && (band == 0) && (pair == 0)), 1'(eye), 11'(pair), 1'b1};
      if (pairs_sent == bad_pair) begin
        tuser <= {8'(band), 1'((eye == 0) && (band == 0) && (pair == 0)), 1'(eye), 11'(pair ^ 1), 1'b1};
      end
    end else begin
      tuser <= {21'(texel(frame, eye, band, beat, pair + 5000)), 1'b0};
    end
  endtask

  initial begin
    frame = 0;
    eye = 0;
    band = 0;
    pair = 0;
    beat = 0;
    idle = 0;
    gap = 0;
    pairs_sent = 0;
    tvalid = 1'b0;
    tdata = '0;
    tuser = '0;
  end

  always @(posedge clk) begin
    if (run) begin
      if (tvalid && tready) begin
        if (beat == 13) begin
          beat = 0;
          pairs_sent++;
          pair++;
          if (pair == width / 2) begin
            pair = 0;
            eye ^= 1;
            if (eye == 0) begin
              band++;
            end
            if (band == bands) begin
              band = 0;
              frame++;
            end
          end
          if ($urandom_range(0, 99) < idle_percent) begin
            idle = $urandom_range(1, 4);
          end
          if (idle_percent >= 100) begin
            idle = $urandom_range(3, 5);
          end
        end else begin
          beat++;
          if (pairs_sent == gap_pair && beat == 6) begin
            gap = gap_cycles;
          end
        end
      end
      if (idle > 0) begin
        idle--;
        tvalid <= 1'b0;
      end else if (gap > 0) begin
        gap--;
        tvalid <= 1'b0;
      end else if (pair == 0 && beat == 0 && (2 * (frame * bands + band) + eye) > open_band) begin
        tvalid <= 1'b0;
      end else begin
        tvalid <= 1'b1;
        load_beat();
      end
    end else begin
      tvalid <= 1'b0;
    end
  end

endmodule
