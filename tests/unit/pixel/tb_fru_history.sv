// History unit bench: prefetch stream and release model, window reads in
// cycle 9 checked in cycle 11, then a mark error, a gap, a resynchronization
// of the sample stream and a core reset, each followed by a checked frame.
// With +idle=100 the prefetch stream is slower than the groups, so every
// release waits for hist_ok. With +hold_band=1 the prefetch starts a band
// only after the last group of the band before has been released, as a DMA
// may, so a band's last groups must never wait for the next band's pairs.
module tb_fru_history;
  import fru_pkg::*;
  import tb_pixel_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  int           width = 32;
  int           bands = 2;
  int           idle_percent = 20;
  int           stall_percent = 10;
  int           errors_on = 1;
  int           frames = 9;
  int           turn_cycles = 3;
  int           hold_band = 0;
  int           open_band;
  int           idle_cycles = 0;

  logic         s_hpf_tvalid;
  logic         s_hpf_tready;
  logic [255:0] s_hpf_tdata;
  logic [21:0]  s_hpf_tuser;
  logic         smp_dropping;
  logic         grp_valid;
  group_t       grp;
  logic [11:0]  next_x;
  logic         next_eye;
  logic         hist_ok;
  logic [7:0]   base_slot;
  logic [3:0]   rd_en = 4'd0;
  logic [111:0] rd_addr = '0;
  logic [639:0] rd_data;
  logic [ERRORS-1:0] err_event;
  logic         mot_valid;
  logic [71:0]  mot;

  int           bad_pair = -1;
  int           gap_pair = -1;
  logic         drop = 1'b0;
  int           resume_frame = 0;
  int           dma_frame;
  int           pairs_sent;
  record_t      record_8;
  record_t      record_9;
  record_t      record_11;
  record_t      record_12;
  int           releases;
  int           smp_frame;

  bit           checked_frame [64];
  logic [39:0]  expect_data [3][4][4];
  logic [3:0]   expect_en [3];
  int           reads_checked = 0;
  int           failures = 0;
  int           mark_events = 0;
  int           gap_events = 0;
  longint       cycle = 0;

  always #5 clk = ~clk;

  fru_history dut (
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

  tb_hpf_source u_source (
    .clk          (clk),
    .run          (1'b1),
    .width        (width),
    .bands        (bands),
    .idle_percent (idle_percent),
    .bad_pair     (bad_pair),
    .gap_pair     (gap_pair),
    .gap_cycles   (3),
    .open_band    (open_band),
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
    .turn_cycles   (turn_cycles),
    .hist_ok       (hist_ok),
    .base_slot     (base_slot),
    .drop          (drop),
    .drop_cycles   (6),
    .resume_frame  (resume_frame),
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

  // Reads in cycle 9 from the group seen in cycle 8, checked in cycle 11

  always @(posedge clk) begin
    logic [3:0]   en;
    logic [111:0] addr;
    if (rst_n && record_11.valid && checked_frame[record_11.frame]) begin
      for (int c = 0; c < 4; c++) begin
        if (expect_en[2][c]) begin
          for (int b = 0; b < 4; b++) begin
            reads_checked++;
            if (rd_data[160*c+40*b +: 40] !== expect_data[2][c][b]) begin
              failures++;
              if (failures < 10) begin
                $error("frame %0d eye %0d band %0d x %0d g %0d copy %0d bank %0d: read %h, expected %h", record_11.frame, record_11.eye, record_11.band, record_11.x, record_11.g, c, b, rd_data[160*c+40*b +: 40], expect_data[2][c][b]);
              end
            end
          end
        end
      end
    end
    expect_data[2] = expect_data[1];
    expect_en[2] = expect_en[1];
    expect_data[1] = expect_data[0];
    expect_en[1] = expect_en[0];
    en = 4'd0;
    addr = '0;
    for (int c = 0; c < 4; c++) begin
      expect_en[0][c] = 1'b0;
      if (record_8.valid && $urandom_range(0, 9) < 8) begin
        int low;
        int high;
        int column;
        int row;
        low = (int'(record_8.x) - 8 < 0) ? 0 : int'(record_8.x) - 8;
        high = (int'(record_8.x) + 5 > width - 2) ? width - 2 : int'(record_8.x) + 5;
        column = $urandom_range(low, high);
        row = $signed($urandom_range(0, 26)) - 2;
        // copy 0 reads the last word of the newest pair, copy 1 the first
        // word of the oldest, where a late write or an early reuse shows
        if (c == 0) begin
          column = high;
          row = 24;
        end
        if (c == 1) begin
          column = low;
          row = -2;
        end
        en[c] = 1'b1;
        expect_en[0][c] = 1'b1;
        for (int i = 0; i < 2; i++) begin
          for (int j = 0; j < 2; j++) begin
            int b;
            b = bank_of(row + j, column + i);
            addr[28*c+7*b +: 7] = 7'(word_of(record_8.base, row + j, column + i));
            expect_data[0][c][b] = texel(record_8.frame, record_8.eye, record_8.band, row + j, column + i);
          end
        end
      end
    end
    rd_en <= rst_n ? en : 4'd0;
    rd_addr <= addr;
  end

  // Band gate of the prefetch, and a watchdog on the releases

  assign open_band = hold_band ? 2 * (smp_frame * bands + u_release.band) + u_release.eye : 32'h7fffffff;

  int last_releases = 0;

  always @(posedge clk) begin
    if (!rst_n || drop || releases != last_releases || smp_frame >= frames) begin
      idle_cycles = 0;
    end else begin
      idle_cycles++;
    end
    last_releases = releases;
    if (idle_cycles == 5000) begin
      $display("RESULT releases stalled at frame %0d eye %0d band %0d x %0d, hist_ok %b", smp_frame, next_eye, u_release.band, next_x, hist_ok);
      $display("0 passed, 1 failed");
      $fatal(1, "tb_fru_history stalled");
    end
  end

  // Port rules and error events

  int dma_beat = 0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n && err_event[ERR_HPF_MARK]) begin
      mark_events++;
    end
    if (rst_n && err_event[ERR_HPF_GAP]) begin
      gap_events++;
    end
    if (rst_n && dma_beat != 0 && !s_hpf_tready && checked_frame[dma_frame] && checked_frame[smp_frame]) begin
      failures++;
      $error("s_hpf_tready fell inside a pair at cycle %0d", cycle);
    end
    if (s_hpf_tvalid && s_hpf_tready) begin
      dma_beat = (dma_beat == 13) ? 0 : dma_beat + 1;
    end
  end

  // Scenario

  task automatic wait_position(input int f, input int e, input int b, input int x);
    while (!(smp_frame == f && next_eye == e && u_release.band == b && next_x >= x)) begin
      @(posedge clk);
    end
  endtask

  initial begin
    void'($value$plusargs("width=%d", width));
    void'($value$plusargs("bands=%d", bands));
    void'($value$plusargs("idle=%d", idle_percent));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("errors=%d", errors_on));
    void'($value$plusargs("turn=%d", turn_cycles));
    void'($value$plusargs("hold_band=%d", hold_band));
    if (!errors_on) begin
      frames = 3;
    end
    for (int f = 0; f < 64; f++) begin
      checked_frame[f] = 1'b1;
    end
    repeat (8) @(negedge clk);
    rst_n = 1'b1;

    if (errors_on) begin
      checked_frame[2] = 1'b0;
      checked_frame[4] = 1'b0;
      checked_frame[5] = 1'b0;
      checked_frame[7] = 1'b0;

      // a corrupted pair start in frame 2
      wait_position(2, 0, 0, 4);
      bad_pair = pairs_sent + 3;

      // a gap of three cycles inside a pair of frame 4
      wait_position(4, 1, 0, 8);
      gap_pair = pairs_sent + 1;

      // sample stream resynchronizes in frame 5, restarting at frame 6
      wait_position(5, 1, 0, 12);
      resume_frame = 6;
      @(negedge clk);
      drop = 1'b1;
      @(negedge clk);
      drop = 1'b0;

      // core reset in frame 7, restarting at frame 8
      wait_position(7, 0, bands - 1, 20);
      resume_frame = 8;
      @(negedge clk);
      rst_n = 1'b0;
      repeat (8) @(negedge clk);
      rst_n = 1'b1;
    end

    while (smp_frame < frames) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    if (errors_on && mark_events != 1) begin
      failures++;
      $error("expected one HPF_MARK event, saw %0d", mark_events);
    end
    if (errors_on && gap_events < 1) begin
      failures++;
      $error("expected an HPF_GAP event");
    end
    if (reads_checked == 0) begin
      failures++;
      $error("no read was checked");
    end
    $display("RESULT width %0d bands %0d: %0d groups in %0d cycles (%.3f a cycle), %0d texel reads checked, %0d failures", width, bands, releases, cycle, real'(releases) / real'(cycle), reads_checked, failures);
    if (failures == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "tb_fru_history failed");
    end
    $finish;
  end

  initial begin
    #50000000;
    $fatal(1, "tb_fru_history timed out");
  end

endmodule
