// Chain bench of history, reprojection and crossbar: prefetch stream and
// release model in, tile tasks out, each footprint checked against the
// reference arithmetic and the texels that the prefetch stream sent
module tb_pixel_chain;
  import fru_pkg::*;
  import tb_pixel_pkg::*;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  int            width = 32;
  int            bands = 2;
  int            frames = 2;
  int            idle_percent = 0;
  int            stall_percent = 0;

  logic          s_hpf_tvalid;
  logic          s_hpf_tready;
  logic [255:0]  s_hpf_tdata;
  logic [21:0]   s_hpf_tuser;
  logic          smp_dropping;
  logic          grp_valid;
  group_t        grp;
  logic [11:0]   next_x;
  logic          next_eye;
  logic          hist_ok;
  logic [7:0]    base_slot;
  logic          mot_valid;
  logic [71:0]   mot;
  logic [3:0]    rd_en;
  logic [111:0]  rd_addr;
  logic [639:0]  rd_data;
  logic          px_valid;
  group_t        px_grp;
  logic [26:0]   px_info;
  logic [11:0]   px_clamp;
  logic [11:0]   task_valid;
  logic [107:0]  task_nb;
  logic [1919:0] task_hist;
  logic [71:0]   task_frac;
  logic [59:0]   task_row;
  logic [47:0]   task_clamp;
  logic          tgrp_valid;
  group_t        tgrp;
  logic [ERRORS-1:0] err_event;

  record_t       record_8;
  record_t       record_9;
  record_t       record_11;
  record_t       record_12;
  int            releases;
  int            smp_frame;
  int            dma_frame;
  int            pairs_sent;

  longint        cycle = 0;
  longint        first_release = -1;
  longint        last_release = 0;
  int            pixels = 0;
  int            in_band = 0;
  int            failures = 0;

  always #5 clk = ~clk;

  fru_history u_history (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .core_ready   (1'b1),
    .s_hpf_tvalid (s_hpf_tvalid),
    .s_hpf_tready (s_hpf_tready),
    .s_hpf_tdata  (s_hpf_tdata),
    .s_hpf_tuser  (s_hpf_tuser),
    .smp_dropping (smp_dropping),
    .width4       (10'(width / 4)),
    .bands        (8'(bands)),
    .grp_valid    (grp_valid),
    .grp          (grp),
    .next_x       (next_x),
    .next_eye     (next_eye),
    .hist_ok      (hist_ok),
    .base_slot    (base_slot),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .err_event    (err_event)
  );

  fru_reproject u_reproject (
    .clk       (clk),
    .rst_n     (rst_n),
    .grp_valid (grp_valid),
    .grp       (grp),
    .mot_valid (mot_valid),
    .mot       (mot),
    .base_slot (base_slot),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .px_valid  (px_valid),
    .px_grp    (px_grp),
    .px_info   (px_info),
    .px_clamp  (px_clamp)
  );

  fru_crossbar u_crossbar (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .px_valid     (px_valid),
    .px_grp       (px_grp),
    .px_info      (px_info),
    .px_clamp     (px_clamp),
    .rd_data      (rd_data),
    .task_valid   (task_valid),
    .task_nb      (task_nb),
    .task_hist    (task_hist),
    .task_frac    (task_frac),
    .task_row     (task_row),
    .task_clamp   (task_clamp),
    .tgrp_valid   (tgrp_valid),
    .tgrp         (tgrp)
  );

  tb_hpf_source u_source (
    .clk          (clk),
    .run          (1'b1),
    .width        (width),
    .bands        (bands),
    .idle_percent (idle_percent),
    .bad_pair     (-1),
    .gap_pair     (-1),
    .gap_cycles   (0),
    .open_band    (32'h7fffffff),
    .tvalid       (s_hpf_tvalid),
    .tready       (s_hpf_tready),
    .tdata        (s_hpf_tdata),
    .tuser        (s_hpf_tuser),
    .frame        (dma_frame),
    .pairs_sent   (pairs_sent)
  );

  tb_release_model u_release (
    .clk           (clk),
    .rst_n         (rst_n),
    .width         (width),
    .bands         (bands),
    .stall_percent (stall_percent),
    .turn_cycles   (3),
    .hist_ok       (hist_ok),
    .base_slot     (base_slot),
    .drop          (1'b0),
    .drop_cycles   (0),
    .resume_frame  (0),
    .stop_frame    (frames),
    .grp_valid     (grp_valid),
    .grp           (grp),
    .next_x        (next_x),
    .next_eye      (next_eye),
    .mot_valid     (mot_valid),
    .mot           (mot),
    .smp_dropping  (smp_dropping),
    .record_8      (record_8),
    .record_9      (record_9),
    .record_11     (record_11),
    .record_12     (record_12),
    .releases      (releases),
    .frame         (smp_frame)
  );

  // Tasks in cycle 12

  always @(posedge clk) begin
    int done;
    cycle++;
    if (grp_valid) begin
      if (first_release < 0) first_release = cycle - 2;
      last_release = cycle - 2;
    end
    if (rst_n && $isunknown({s_hpf_tready, hist_ok, base_slot, rd_en, px_valid, task_valid, tgrp_valid, err_event})) begin
      failures++;
      $error("control output unknown after reset");
    end
    if (rst_n && err_event != '0) begin
      failures++;
      $error("error event %b in a clean stream", err_event);
    end
    if (rst_n && record_12.valid) begin
      logic [11:0] expect_valid;
      expect_valid = 12'd0;
      for (int k = 0; k < 3; k++) begin
        footprint_t f;
        int tile;
        int mx;
        int my;
        logic [159:0] quad;
        tile = 3 * (int'(record_12.g) % 4) + k;
        expect_valid[tile] = 1'b1;
        mx = $signed(record_12.mot[24*k +: 12]);
        my = $signed(record_12.mot[24*k+12 +: 12]);
        f = footprint(int'(record_12.x), int'(record_12.band), 3 * int'(record_12.g) + k, mx, my, width, bands);
        pixels++;
        if (task_clamp[4*tile +: 4] !== f.clamp || task_row[5*tile +: 5] !== 5'(3 * int'(record_12.g) + k)
            || task_frac[6*tile +: 6] !== {3'(f.ay), 3'(f.ax)} && !f.outside || task_nb[9*tile +: 9] !== record_12.nb[9*k +: 9]) begin
          failures++;
          if (failures < 10) $error("x %0d band %0d y %0d motion (%0d, %0d): task clamp %b row %0d frac %b, expected %b %0d %0d", record_12.x, record_12.band, 3 * record_12.g + k, mx, my, task_clamp[4*tile +: 4], task_row[5*tile +: 5], task_frac[6*tile +: 6], f.clamp, f.ay, f.ax);
        end
        if (!f.outside) begin
          in_band++;
          quad[39:0] = texel(record_12.frame, record_12.eye, record_12.band, f.fy, f.fx);
          quad[79:40] = texel(record_12.frame, record_12.eye, record_12.band, f.fy, f.fx + int'(f.ax != 0));
          quad[119:80] = texel(record_12.frame, record_12.eye, record_12.band, f.fy + int'(f.ay != 0), f.fx);
          quad[159:120] = texel(record_12.frame, record_12.eye, record_12.band, f.fy + int'(f.ay != 0), f.fx + int'(f.ax != 0));
          if (task_hist[160*tile +: 160] !== quad) begin
            failures++;
            if (failures < 10) $error("frame %0d eye %0d band %0d x %0d y %0d motion (%0d, %0d), footprint (%0d, %0d): task_hist %h, expected %h", record_12.frame, record_12.eye, record_12.band, record_12.x, 3 * record_12.g + k, mx, my, f.fx, f.fy, task_hist[160*tile +: 160], quad);
          end
        end
      end
      if (task_valid !== expect_valid || tgrp_valid !== 1'b1 || tgrp.x !== record_12.x || tgrp.g !== record_12.g) begin
        failures++;
        $error("task_valid %b or tgrp differs", task_valid);
      end
    end else if (rst_n && (task_valid !== 12'd0 || tgrp_valid !== 1'b0)) begin
      failures++;
      $error("task without a group");
    end
  end

  initial begin
    void'($value$plusargs("width=%d", width));
    void'($value$plusargs("bands=%d", bands));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("idle=%d", idle_percent));
    void'($value$plusargs("stall=%d", stall_percent));
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    while (smp_frame < frames) begin
      @(posedge clk);
    end
    repeat (16) @(posedge clk);
    $display("RESULT width %0d bands %0d: %0d groups released over %0d cycles, %.4f groups a cycle; %0d pixels checked, %0d inside the band, %0d failures", width, bands, releases, last_release - first_release + 1, real'(releases) / real'(last_release - first_release + 1), pixels, in_band, failures);
    if (failures == 0 && in_band > 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "tb_pixel_chain failed");
    end
    $finish;
  end

  initial begin
    #100000000;
    $fatal(1, "tb_pixel_chain timed out");
  end

endmodule
