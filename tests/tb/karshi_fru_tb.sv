// Self-checking top-level testbench of karshi_fru
`timescale 1ns / 1ps

module karshi_fru_tb;
  import fru_tb_pkg::*;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;

  logic         s_smp_tvalid;
  logic         s_smp_tready;
  logic [191:0] s_smp_tdata;
  logic [65:0]  s_smp_tuser;
  logic         s_hpf_tvalid;
  logic         s_hpf_tready;
  logic [255:0] s_hpf_tdata;
  logic [21:0]  s_hpf_tuser;
  logic         m_pix_tvalid;
  logic         m_pix_tready;
  logic [127:0] m_pix_tdata;
  logic         m_pix_tlast;
  logic [1:0]   m_pix_tuser;
  logic         m_hwb_tvalid;
  logic         m_hwb_tready;
  logic [127:0] m_hwb_tdata;
  logic         m_hwb_tlast;
  logic [1:0]   m_hwb_tuser;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  karshi_fru dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .s_smp_tvalid (s_smp_tvalid),
    .s_smp_tready (s_smp_tready),
    .s_smp_tdata  (s_smp_tdata),
    .s_smp_tuser  (s_smp_tuser),
    .s_hpf_tvalid (s_hpf_tvalid),
    .s_hpf_tready (s_hpf_tready),
    .s_hpf_tdata  (s_hpf_tdata),
    .s_hpf_tuser  (s_hpf_tuser),
    .m_pix_tvalid (m_pix_tvalid),
    .m_pix_tready (m_pix_tready),
    .m_pix_tdata  (m_pix_tdata),
    .m_pix_tlast  (m_pix_tlast),
    .m_pix_tuser  (m_pix_tuser),
    .m_hwb_tvalid (m_hwb_tvalid),
    .m_hwb_tready (m_hwb_tready),
    .m_hwb_tdata  (m_hwb_tdata),
    .m_hwb_tlast  (m_hwb_tlast),
    .m_hwb_tuser  (m_hwb_tuser),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  fru_tb_apb apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  fru_tb_sample sample (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_smp_tvalid (s_smp_tvalid),
    .s_smp_tready (s_smp_tready),
    .s_smp_tdata  (s_smp_tdata),
    .s_smp_tuser  (s_smp_tuser)
  );

  fru_tb_dma dma (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_hpf_tvalid (s_hpf_tvalid),
    .s_hpf_tready (s_hpf_tready),
    .s_hpf_tdata  (s_hpf_tdata),
    .s_hpf_tuser  (s_hpf_tuser)
  );

  fru_tb_east #(.STREAM(0)) pixels (
    .clk    (clk),
    .tvalid (m_pix_tvalid),
    .tready (m_pix_tready),
    .tdata  (m_pix_tdata),
    .tlast  (m_pix_tlast),
    .tuser  (m_pix_tuser)
  );

  fru_tb_east #(.STREAM(1)) write_back (
    .clk    (clk),
    .tvalid (m_hwb_tvalid),
    .tready (m_hwb_tready),
    .tdata  (m_hwb_tdata),
    .tlast  (m_hwb_tlast),
    .tuser  (m_hwb_tuser)
  );

  // Run parameters
  string case_name = "";
  int passes = 1;
  int frames_limit = 0;
  int trials = 0;
  int fine_steps = 10;
  real coarse_ns = 6.0;
  int settle_cycles = 100;
  int commit_margin = 96;
  int stall_limit = 5000;
  longint max_cycles = 3000000;
  int clk_half_ps = 370;
  int clk_phase_ps = 100;
  int pclk_phase_ps = 0;
  real reset_ns = 40.0;
  bit always_commit = 0;
  bit errors_judged = 1;
  bit errors_per_frame = 0;
  bit extra_frames = 0;
  bit frame_stalls = 0;
  bit edge_stalls = 0;
  bit band_turns = 0;
  bit early_gate = 0;
  bit early_release = 0;
  bit inside_starts = 0;
  bit mirror_holds = 0;
  bit finished = 0;
  int unsigned control_state = 1;
  int metal = 0;
  logic [31:0] revision_value = '0;
  string next_case = "";
  int first_run_frame = 0;

  // Status timing. For each bound, the latest pclk edge after its event at which a read still returned
  // the old value, and the events that were read.
  int pending_late = -1;
  int pending_events = 0;
  int count_late = -1;
  int count_events = 0;
  int errors_late = -1;
  int errors_events = 0;
  int watch_pending_last = -1;
  bit watch_pending_read = 0;

  // Settings and commit state as the testbench sees them
  logic [31:0] shadow [0:NUM_SETTINGS-1];
  int prog_set = -1;
  int prog_frame = -1;
  int pending_frame = -1;
  localparam int OFFSET_LOW = -64;
  localparam int OFFSET_HIGH = 8;
  int offset_min = -8;
  int offset_max = 8;
  int aim_count [OFFSET_LOW:OFFSET_HIGH];
  int commit_attempts = 0;
  bit pending = 0;
  int pending_set = -1;
  int core_set = -1;
  int commit_count = 0;
  int commit_frame_expect = 0;
  bit variant_fixed [0:MAX_RUN_FRAMES-1];
  bit trial_frame [0:MAX_RUN_FRAMES-1];
  int trial_offset [0:MAX_RUN_FRAMES-1];
  int last_frame = -1;
  int trials_done = 0;
  int normal_frames_owed = 0;
  int reset_checks = 0;
  int offset_taken [OFFSET_LOW:OFFSET_HIGH];
  int offset_late [OFFSET_LOW:OFFSET_HIGH];
  bit offset_tried [OFFSET_LOW:OFFSET_HIGH];
  int reset_aim_count [OFFSET_LOW:OFFSET_HIGH];
  bit reset_tried [OFFSET_LOW:OFFSET_HIGH];
  int reset_trials = 0;
  int aim_shift [OFFSET_LOW:OFFSET_HIGH];
  bit reset_trial [0:MAX_RUN_FRAMES-1];
  int trial_delay [0:MAX_RUN_FRAMES-1];
  bit reset_follow = 0;
  int parity_seen [0:1];
  localparam int COMMIT_BURSTS = 5;
  localparam int BURST_PCLK_AFTER_START = 24;
  int burst_due_frame = -1;
  localparam int UNKNOWN_SET = -2;

  // Clock edges
  function automatic int gcd(int a, int b);
    while (b != 0) begin
      int t;
      t = a % b;
      a = b;
      b = t;
    end
    return a;
  endfunction

  function automatic real nearest_clk_edge(real time_ns);
    real period;
    longint n;
    period = 2.0 * clk_half_ps / 1000.0;
    n = longint'((time_ns - clk_phase_ps / 1000.0) / period);
    return clk_phase_ps / 1000.0 + n * period;
  endfunction

  // A point half a clk cycle after the clk edge nearest to the given time
  function automatic real mid_cycle(real time_ns);
    return nearest_clk_edge(time_ns) + clk_half_ps / 1000.0;
  endfunction

  always @(posedge clk)
    cycle <= cycle + 1;

  // Core reset bookkeeping. The edge count is read before it moves, so edge n after the fall reads n - 1.
  always @(negedge rst_n) begin
    core_resets++;
    core_in_reset = 1;
    core_reset_edges = 0;
    core_frames = 0;
    resync_frame = -1;
    resync_wanted = 1;
  end

  always @(posedge rst_n)
    core_in_reset = 0;

  always @(posedge clk)
    if (core_in_reset)
      core_reset_edges <= core_reset_edges + 1;

  // Ready outputs in a core reset
  always @(posedge clk)
    if (checks_on && core_in_reset && core_reset_edges >= 3) begin
      if (s_smp_tready !== 1'b0)
        fail("s_smp_tready is not 0 during a core reset");
      if (s_hpf_tready !== 1'b0)
        fail("s_hpf_tready is not 0 during a core reset");
    end

  // No stream input may reach a stream output through logic alone, so every input is flipped for part of a cycle.
  function automatic logic [265:0] stream_outputs();
    return {s_smp_tready, s_hpf_tready, m_pix_tvalid, m_pix_tlast, m_pix_tuser, m_pix_tdata,
            m_hwb_tvalid, m_hwb_tlast, m_hwb_tuser, m_hwb_tdata};
  endfunction

  initial begin
    logic [265:0] earlier;
    logic [265:0] later;
    int unsigned probe_state;
    wait (run_ready);
    probe_state = seed_state(71);
    forever begin
      @(posedge clk);
      if (checks_on && probe_pct > 0 && chance(probe_state, probe_pct)) begin
        #(0.15 * clk_period_ns);
        earlier = stream_outputs();
        for (int i = 0; i < 9; i++)
          probe_word[32*i +: 32] = draw(probe_state);
        probe_on = 1;
        #(0.1 * clk_period_ns);
        later = stream_outputs();
        probe_on = 0;
        check(earlier === later,
              $sformatf("a stream output followed the stream inputs within a cycle: s_smp_tready %b, s_hpf_tready %b, pixel stream %b, write-back stream %b",
                        earlier[265] !== later[265], earlier[264] !== later[264],
                        earlier[263:132] !== later[263:132], earlier[131:0] !== later[131:0]));
      end
    end
  end

  // Watchdog
  always @(posedge clk)
    if (run_ready && !finished) begin
      if (cycle - progress_cycle > stall_limit)
        finish_run($sformatf("watchdog: no handshake on any port for %0d cycles", stall_limit));
      else if (cycle > max_cycles)
        finish_run($sformatf("watchdog: run longer than %0d cycles", max_cycles));
    end

  // Holds of the pixel stream in the mirror_stall run. The first gap in the releases after a hold is
  // recorded by the column and group before it.
  localparam int HOLD_CYCLES = 10;
  localparam int HOLD_GAP_MIN = 5;
  localparam int HOLD_SPACING = 6;
  localparam int PREFILL_COLUMN = 32;
  int hold_lag = 2;
  int holds_done = 0;
  int left_holds = 0;
  int gap_count [0:1][0:7];
  int gap_longest [0:1][0:7];
  bit prefill_hit [0:3][0:7];

  function automatic bit mirror_covered();
    for (int g = 0; g < 8; g++) begin
      if (gap_count[0][g] == 0)
        return 0;
      for (int c = 0; c < 4; c++)
        if (!prefill_hit[c][g])
          return 0;
    end
    return 1;
  endfunction

  // Releases are read half a cycle after the edge, when every driver has moved.
  task automatic wait_release(int frame, int group, output longint taken);
    int beat;
    beat = release_of(group);
    forever begin
      @(negedge clk);
      #(0.1 * clk_period_ns);
      if (smp_accept_frame[beat] == frame)
        break;
    end
    taken = smp_accept_cycle[beat];
  endtask

  task automatic hold_after(int frame, int band_stream, int target);
    int first;
    int trigger;
    longint earlier;
    longint later;
    first = group_at(case_frame_of[frame], band_stream, 0, 0);
    trigger = target - hold_lag;
    if (trigger < first)
      trigger = first;
    wait_release(frame, trigger, earlier);
    pix_hold = HOLD_CYCLES;
    holds_done++;
    for (int group = trigger + 1; group < first + 8 * width; group++) begin
      wait_release(frame, group, later);
      if (later - earlier > 1) begin
        int place;
        int gap;
        place = group - 1 - first;
        gap = int'(later - earlier) - 1;
        if (band_stream == 0)
          hold_lag = group - 1 - trigger;
        if (gap >= HOLD_GAP_MIN) begin
          gap_count[band_stream][place % 8]++;
          if (gap > gap_longest[band_stream][place % 8])
            gap_longest[band_stream][place % 8] = gap;
          if (band_stream == 1 && place / 8 >= PREFILL_COLUMN - 4 && place / 8 < PREFILL_COLUMN)
            prefill_hit[place / 8 - PREFILL_COLUMN + 4][place % 8] = 1;
        end
        return;
      end
      earlier = later;
    end
  endtask

  initial begin
    wait (run_ready);
    if (mirror_holds)
      for (int frame = 0; frame < MAX_RUN_FRAMES; frame++) begin
        int k;
        int next;
        wait (frames_started > frame);
        k = case_frame_of[frame];
        for (int column = 3; column + 4 < width; column += HOLD_SPACING) begin
          hold_after(frame, 0, group_at(k, 0, column, left_holds % 8));
          left_holds++;
        end
        next = 0;
        while (next < 31 && prefill_hit[next / 8][next % 8])
          next++;
        hold_after(frame, 1, group_at(k, 1, PREFILL_COLUMN - 4 + next / 8, next % 8));
      end
  end

  task automatic mirror_checks();
    for (int g = 0; g < 8; g++)
      $display("gaps after group %0d of a column: %0d in the foveal band, longest %0d cycles; %0d in the right band, longest %0d",
               g, gap_count[0][g], gap_longest[0][g], gap_count[1][g], gap_longest[1][g]);
    for (int c = 0; c < 4; c++)
      for (int g = 0; g < 8; g++)
        if (!prefill_hit[c][g])
          fail($sformatf("no gap of %0d cycles after group %0d of column %0d of the right band", HOLD_GAP_MIN, g,
                         PREFILL_COLUMN - 4 + c));
    for (int g = 0; g < 8; g++)
      check(gap_count[0][g] > 0, $sformatf("no gap of %0d cycles after group %0d of a foveal column", HOLD_GAP_MIN, g));
    $display("%0d holds of %0d cycles, release lag %0d groups", holds_done, HOLD_CYCLES, hold_lag);
  endtask

  task automatic show_state();
    $display("state: frames started %0d, beats accepted %0d, prefetch pairs %0d, sample gate %0d (waiting %0d), dma gate %0d (waiting %0d)",
             frames_started, smp_beats_accepted, dma_pairs_accepted, smp_open, smp_waiting, dma_open, dma_waiting);
    $display("state: sample beat %0d offered, last handshake on any port in cycle %0d", presented_beat, progress_cycle);
    $display("state: s_smp_tvalid %b tready %b, s_hpf_tvalid %b tready %b, m_pix_tvalid %b tready %b, m_hwb_tvalid %b tready %b",
             s_smp_tvalid, s_smp_tready, s_hpf_tvalid, s_hpf_tready, m_pix_tvalid, m_pix_tready, m_hwb_tvalid, m_hwb_tready);
    if (frames_started > 0)
      $display("state: run frame %0d has %0d pixel and %0d write-back groups of %0d",
               frames_started - 1, received[0][frames_started-1], received[1][frames_started-1],
               frame_groups[case_frame_of[frames_started - 1]]);
  endtask

  task automatic finish_run(string reason);
    if (finished)
      return;
    finished = 1;
    if (reason != "") begin
      checks_failed++;
      $display("RUN STOPPED at %t, cycle %0d: %s", $realtime, cycle, reason);
      show_state();
    end
    $display("%0d passed, %0d failed", checks_passed, checks_failed);
    if (checks_failed == 0 && checks_passed > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // APB helpers
  task automatic read_status(output logic [31:0] status);
    apb.read(ADDR_STATUS, status);
  endtask

  task automatic pclk_cycles(int count);
    repeat (count)
      @(posedge pclk);
  endtask

  // The core is ready and holds no pending set, so that a commit now is taken.
  task automatic wait_core_ready(string what);
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      read_status(status);
      if (status[1] === 1'b1 && (status[0] === 1'b0 || pending))
        return;
    end
    fail($sformatf("%s: STATUS.CORE_READY did not rise, or PENDING did not clear", what));
  endtask

  // Reset values, all of them on every fourth call
  task automatic expect_reset_values(string what, bit core_too);
    apb.expect_read(ADDR_GEOMETRY, setting_reset(0), '1, $sformatf("%s, first access", what));
    if (reset_checks % 4 == 0) begin
      apb.expect_read(ADDR_ID, ID_VALUE, '1, what);
      for (int i = 1; i < NUM_SETTINGS; i++)
        apb.expect_read(setting_addr(i), setting_reset(i), '1, $sformatf("%s, reset value", what));
    end else
      apb.expect_read(setting_addr(NUM_SETTINGS - 1), setting_reset(NUM_SETTINGS - 1), '1, $sformatf("%s, reset value", what));
    reset_checks++;
    apb.expect_read(ADDR_STATUS, 32'h0, 32'hFFFF_0001, $sformatf("%s, STATUS.PENDING and COMMIT_FRAME", what));
    if (core_too) begin
      apb.expect_read(ADDR_ERRORS, 32'h0, '1, $sformatf("%s, ERRORS", what));
      apb.expect_read(ADDR_FRAME_COUNT, 32'h0, '1, $sformatf("%s, FRAME_COUNT", what));
    end
  endtask

  // Setting of case frame k, from the writes of frames 0 to k
  function automatic logic [31:0] set_value(int k, int index);
    logic [31:0] value;
    value = setting_reset(index);
    for (int i = 0; i < regs_first[k + 1]; i++)
      if (setting_index(regs_mem[i][43:32]) == index)
        value = regs_mem[i][31:0];
    return value;
  endfunction

  // Only the registers that differ from the programmed set are written.
  task automatic program_to(int k);
    for (int index = 0; index < NUM_SETTINGS; index++)
      if (set_value(k, index) !== shadow[index]) begin
        shadow[index] = set_value(k, index);
        apb.write(setting_addr(index), shadow[index]);
      end
    prog_set = canonical_set(k);
    prog_frame = k;
  endtask

  task automatic forget_programmed_set();
    for (int index = 0; index < NUM_SETTINGS; index++)
      shadow[index] = setting_reset(index);
    prog_set = -1;
    prog_frame = -1;
  endtask

  task automatic commit(bit expect_pending);
    logic [31:0] status;
    apb.write(ADDR_CTRL, CTRL_COMMIT);
    commit_count++;
    pending = 1;
    pending_set = prog_set;
    pending_frame = prog_frame;
    if (expect_pending) begin
      read_status(status);
      check(status[0] === 1'b1, "STATUS.PENDING is not 1 after a commit");
    end
  endtask

  // pix_b.hex and hwb_b.hex cover only the late frame of the case on the settings of the frame before it.
  function automatic int variant_of(int k, int set);
    if (set == canonical_set(k))
      return VARIANT_A;
    if (has_b && k == late_frame && set == canonical_set(k - 1))
      return VARIANT_B;
    return VARIANT_NONE;
  endfunction

  task automatic open_frame(int frame, longint after_cycle);
    while (cycle < after_cycle)
      @(posedge clk);
    if (dma_open < frame + 1)
      dma_open = frame + 1;
    smp_open = frame + 1;
  endtask

  // pclk edge, counted after a time, on which a read started now completes
  function automatic int read_edge(real from_ns);
    if ($realtime == apb.chain_time)
      return pclk_edges(from_ns, $realtime) + 2;
    return pclk_edges(from_ns, $realtime) + 3;
  endfunction

  // FRAME_COUNT, and STATUS while a commit is pending, read in turn up to the seventh pclk edge after a
  // frame start. Odd run frames start a cycle later, and every other pair of frames reads STATUS first, so
  // that each register is read on every edge.
  task automatic watch_frame_start(int frame);
    logic [31:0] value;
    logic [15:0] new_count;
    logic [15:0] old_count;
    int edge_number;
    bit status_next;
    bit counted;
    watch_pending_last = -1;
    watch_pending_read = 0;
    if (core_in_reset || frame_start_resets[frame] != core_resets)
      return;
    new_count = 16'(core_count_of[frame]);
    old_count = new_count - 16'd1;
    if (frame % 2 == 1 && read_edge(frame_start_time[frame]) == 3)
      @(posedge pclk);
    status_next = pending && frame % 4 >= 2;
    counted = 0;
    while (read_edge(frame_start_time[frame]) <= 7) begin
      if (status_next) begin
        read_status(value);
        edge_number = pclk_edges(frame_start_time[frame], apb_complete_time);
        watch_pending_read = 1;
        if (value[0] === 1'b1)
          watch_pending_last = edge_number;
      end else begin
        apb.read(ADDR_FRAME_COUNT, value);
        edge_number = pclk_edges(frame_start_time[frame], apb_complete_time);
        check(value[15:0] === new_count || (edge_number < FRAME_COUNT_EDGE && value[15:0] === old_count),
              $sformatf("FRAME_COUNT %0d on pclk edge %0d after the frame-start beat of run frame %0d, %0d expected%s",
                        value, edge_number, frame, new_count,
                        edge_number < FRAME_COUNT_EDGE ? $sformatf(" or %0d", old_count) : ""));
        if (value[15:0] === old_count && edge_number > count_late)
          count_late = edge_number;
        counted = 1;
      end
      status_next = pending && !status_next;
    end
    count_events += counted;
  endtask

  // ERRORS read back to back from a CLEAR_ERRORS write until the eighth pclk edge after it. Every
  // other clear starts a cycle later.
  task automatic watch_clear(logic [31:0] cleared);
    real written;
    logic [31:0] value;
    int edge_number;
    written = apb_complete_time;
    if (errors_events % 2 == 1)
      #(1.0);
    while (read_edge(written) <= 7) begin
      apb.read(ADDR_ERRORS, value);
      edge_number = pclk_edges(written, apb_complete_time);
      check(value === 32'h0 || (edge_number < ERRORS_CLEAR_EDGE && (value & ~cleared) === 32'h0),
            $sformatf("ERRORS 0x%02h on pclk edge %0d after CLEAR_ERRORS, 0%s expected", value, edge_number,
                      edge_number < ERRORS_CLEAR_EDGE ? $sformatf(" or bits of 0x%02h", cleared) : ""));
      if (value !== 32'h0 && edge_number > errors_late)
        errors_late = edge_number;
    end
    errors_events++;
    while (pclk_edges(written, $realtime) < 8)
      @(posedge pclk);
  endtask

  // Status after a frame start
  task automatic status_after_start(int frame);
    logic [31:0] status;
    logic [31:0] count;
    int k;
    k = case_frame_of[frame];
    watch_frame_start(frame);
    while (cycle < frame_start_cycle[frame] + longint'(8.0 * PCLK_PERIOD_NS / clk_period_ns))
      @(posedge clk);
    read_status(status);
    apb.read(ADDR_FRAME_COUNT, count);
    if (frame == burst_due_frame)
      check(status[0] === 1'b0,
            $sformatf("STATUS.PENDING is still 1 in run frame %0d, which must take the commit written after PENDING cleared",
                      frame));
    check(count === core_count_of[frame] % 65536,
          $sformatf("FRAME_COUNT %0d after run frame %0d started, %0d expected", count, frame, core_count_of[frame]));
    check(status[1] === 1'b1, $sformatf("STATUS.CORE_READY is not 1 in run frame %0d", frame));
    if (pending && status[0] === 1'b0) begin
      pending = 0;
      core_set = pending_set;
      commit_frame_expect = core_count_of[frame];
      check(status[31:16] === commit_frame_expect % 65536,
            $sformatf("COMMIT_FRAME %0d after a commit taken by run frame %0d, %0d expected",
                      status[31:16], frame, commit_frame_expect));
      if (watch_pending_read) begin
        check(watch_pending_last < PENDING_CLEAR_EDGE,
              $sformatf("STATUS.PENDING read 1 on pclk edge %0d after the frame-start beat of run frame %0d, which applied the commit, and must read 0 from edge %0d",
                        watch_pending_last, frame, PENDING_CLEAR_EDGE));
        if (watch_pending_last > pending_late)
          pending_late = watch_pending_last;
        pending_events++;
      end
    end else if (!pending) begin
      check(status[0] === 1'b0, $sformatf("STATUS.PENDING is 1 in run frame %0d with no commit outstanding", frame));
      if (commit_frame_expect >= 0)
        check(status[31:16] === commit_frame_expect % 65536,
              $sformatf("COMMIT_FRAME %0d in run frame %0d, %0d expected", status[31:16], frame, commit_frame_expect));
    end
    if (trial_frame[frame] && (test == "commit" || (test == "commit_edge" && !reset_trial[frame]))) begin
      if (pending)
        $display("commit %0d cycles after the start of run frame %0d (case frame %0d): taken by the next frame",
                 trial_offset[frame], frame, k);
      else
        $display("commit %0d cycles after the start of run frame %0d (case frame %0d): taken by this frame",
                 trial_offset[frame], frame, k);
      if (pending) begin
        if (trial_offset[frame] >= offset_min && trial_offset[frame] <= offset_max)
          offset_late[trial_offset[frame]]++;
      end else begin
        check(trial_offset[frame] < 0,
              $sformatf("a commit %0d cycles after the frame start of run frame %0d was applied to that frame",
                        trial_offset[frame], frame));
        if (trial_offset[frame] >= offset_min && trial_offset[frame] <= offset_max)
          offset_taken[trial_offset[frame]]++;
      end
    end
    if (!variant_fixed[frame]) begin
      frame_variant[frame] = (core_set == UNKNOWN_SET) ? VARIANT_NONE : variant_of(k, core_set);
      if (frame_variant[frame] == VARIANT_NONE)
        fail($sformatf("run frame %0d (case frame %0d) ran on settings that no expected file covers", frame, k));
    end
  endtask

  task automatic wait_output(int frame);
    int k;
    k = case_frame_of[frame];
    wait (received[0][frame] >= frame_groups[k] && received[1][frame] >= frame_groups[k]);
  endtask

  task automatic check_errors(int frame);
    logic [31:0] errors;
    logic [15:0] expected;
    int variant;
    int k;
    k = case_frame_of[frame];
    repeat (settle_cycles)
      @(posedge clk);
    pclk_cycles(4);
    apb.read(ADDR_ERRORS, errors);
    variant = frame_variant[frame];
    if (variant == VARIANT_EITHER)
      variant = (mismatch_a[0][frame] == 0 && mismatch_a[1][frame] == 0) ? VARIANT_A : VARIANT_B;
    expected = (variant == VARIANT_B) ? errors_b_mem[k][15:0] : errors_mem[k][15:0];
    case (injected_kind[frame])
      FAULT_GAP: expected[7:0] |= ERROR_HPF_GAP;
      FAULT_MARK: expected[7:0] |= ERROR_HPF_MARK;
      default: ;
    endcase
    if (frame == repeat_frame) begin
      expected[7:0] |= ERROR_SMP_ORDER;
      expected[15:8] |= ERROR_SMP_WINDOW;
    end
    check(errors_match(errors, expected),
          $sformatf("ERRORS 0x%02h after run frame %0d (case frame %0d), allowed 0x%02h, required 0x%02h",
                    errors, frame, k, expected[15:8] | expected[7:0], expected[7:0]));
    if (errors !== 0) begin
      apb.write(ADDR_CTRL, CTRL_CLEAR_ERRORS);
      watch_clear(errors);
      apb.expect_read(ADDR_ERRORS, 32'h0, '1, $sformatf("ERRORS after CLEAR_ERRORS in run frame %0d", frame));
    end
  endtask

  // Reset pulses at the minimum length
  task automatic pulse_resets(bit core, bit apb_side);
    if (core)
      rst_n = 0;
    if (apb_side)
      presetn = 0;
    #(reset_ns);
    if (core)
      rst_n = 1;
    if (apb_side) begin
      presetn = 1;
      apb.start_now = 1;
    end
  endtask

  // Read near the end of a core reset alone
  task automatic status_in_reset(string what);
    pclk_cycles(RESET_PCLK_CYCLES - 5);
    apb.expect_read(ADDR_STATUS, 32'h0, '1, $sformatf("%s, STATUS during the reset", what));
  endtask

  // After a core reset alone the pending commit, if any, is completed by the reload.
  task automatic after_core_reset(string what);
    if (pending) begin
      pending = 0;
      core_set = pending_set;
      commit_frame_expect = 0;
    end
    wait_core_ready(what);
    apb.expect_read(ADDR_STATUS, 32'h2, 32'hFFFF_0003, $sformatf("%s, STATUS", what));
  endtask

  task automatic after_both_reset(string what);
    expect_reset_values(what, 1);
    forget_programmed_set();
    pending = 0;
    core_set = -1;
    commit_frame_expect = 0;
    wait_core_ready(what);
  endtask

  task automatic after_apb_reset(string what);
    expect_reset_values(what, 0);
    forget_programmed_set();
    pending = 0;
    core_set = UNKNOWN_SET;
    commit_frame_expect = -1;
  endtask

  function automatic real sweep_delay(int index);
    if (index < fine_steps)
      return index * 2.0 * clk_half_ps / 1000.0;
    return fine_steps * 2.0 * clk_half_ps / 1000.0 + (index - fine_steps) * coarse_ns;
  endfunction

  // Frame preparations
  task automatic prepare_normal(int frame);
    int k;
    bit needed;
    k = case_frame_of[frame];
    dma_open = frame + 1;
    needed = always_commit || core_set != canonical_set(k) || prog_set != canonical_set(k);
    if (pending || !needed) begin
      open_frame(frame, cycle);
      return;
    end
    program_to(k);
    commit(1);
    open_frame(frame, apb_complete_cycle + commit_margin);
  endtask

  // The frame start is aimed at the offset. Where s_smp_tready was low in the aimed cycle it lands later,
  // and the trial counts for the offset that it measured.
  task automatic prepare_commit_trial(int frame, int offset);
    real commit_time;
    int measured;
    dma_open = frame + 1;
    program_to(case_frame_of[frame]);
    wait (smp_waiting == frame);
    // s_smp_tready does not depend on tvalid, so it shows when the frame start can be taken.
    for (int waited = 0; waited < 2000 && s_smp_tready !== 1'b1; waited++)
      @(posedge clk);
    @(posedge pclk);
    commit_time = $realtime + 3.0 * PCLK_PERIOD_NS;
    smp_target_time = commit_time - offset * 2.0 * clk_half_ps / 1000.0;
    smp_open = frame + 1;
    commit(0);
    wait (frames_started > frame);
    measured = int'(apb_complete_cycle - frame_start_cycle[frame]);
    trial_frame[frame] = 1;
    trial_offset[frame] = measured;
    if (measured >= offset_min && measured <= offset_max)
      offset_tried[measured] = 1;
    aim_count[offset]++;
    commit_attempts++;
  endtask

  // Value of the cycle count at a time between clk edges
  function automatic longint cycle_at(real time_ns);
    return longint'($floor((time_ns - clk_phase_ps / 1000.0) / (2.0 * clk_half_ps / 1000.0))) + 1;
  endfunction

  function automatic bit commit_ready(int frame);
    return frame >= late_frame && !pending && core_set == canonical_set(late_frame - 1) && !reset_follow;
  endfunction

  // Lowest offset not yet reached, among those aimed at least often
  function automatic int next_offset(bit with_reset);
    int offset;
    offset = offset_max;
    for (int o = offset_max; o >= offset_min; o--)
      if (with_reset) begin
        if (!reset_tried[o] && (reset_tried[offset] || reset_aim_count[o] <= reset_aim_count[offset]))
          offset = o;
      end else if (!offset_tried[o] && (offset_tried[offset] || aim_count[o] <= aim_count[offset]))
        offset = o;
    return offset;
  endfunction

  function automatic int offsets_reached(bit with_reset);
    int count;
    count = 0;
    for (int o = offset_min; o <= offset_max; o++)
      count += with_reset ? reset_tried[o] : offset_tried[o];
    return count;
  endfunction

  // Cycles until the sample driver has sent the last beat of case frame k in this run frame, from the last
  // run of the same frame, which had the same stalls, or one a beat where there was none
  function automatic longint remaining_cycles(int run_frame, int k);
    int beat;
    int last;
    beat = presented_beat;
    last = last_beat(k) - 1;
    if (beat >= 0 && smp_accept_frame[beat] == run_frame)
      beat++;
    if (beat < int'(frames_mem[k]) || beat > last)
      return 0;
    if (smp_accept_frame[last] == -2)
      return last - beat + 1;
    return smp_accept_cycle[last] - smp_accept_cycle[beat] + 1;
  endfunction

  // The commit is written while the frame before is still streaming, and the gate holds the frame start
  // back to the aimed offset at most. The unit can refuse the frame start for a cycle, so an offset that
  // was missed is aimed again with the gate moved by the miss.
  task automatic prepare_edge_trial(int frame, int offset, bit with_reset);
    real commit_time;
    longint natural;
    longint written;
    int measured;
    int delay;
    string what;
    dma_open = frame + 1;
    program_to(case_frame_of[frame]);
    forever begin
      @(posedge pclk);
      commit_time = $realtime + 3.0 * PCLK_PERIOD_NS;
      natural = cycle + remaining_cycles(frame - 1, case_frame_of[frame - 1]);
      if (smp_waiting == frame || cycle_at(commit_time) >= natural + offset + aim_shift[offset])
        break;
    end
    smp_target_cycle = cycle_at(commit_time) - offset - aim_shift[offset];
    smp_open = frame + 1;
    delay = reset_trials % 8;
    what = $sformatf("presetn %0d cycles after a commit", delay);
    if (with_reset) begin
      fork
        begin
          commit(0);
          written = apb_complete_cycle;
        end
        begin
          #(mid_cycle(commit_time + delay * 2.0 * clk_half_ps / 1000.0) - $realtime);
          pulse_resets(0, 1);
        end
      join
      after_apb_reset(what);
      commit_frame_expect = 0;
      frame_variant[frame] = VARIANT_EITHER;
      variant_fixed[frame] = 1;
      reset_trial[frame] = 1;
      trial_delay[frame] = delay;
      reset_follow = 1;
      reset_trials++;
      reset_aim_count[offset]++;
    end else begin
      commit(0);
      written = apb_complete_cycle;
      aim_count[offset]++;
    end
    wait (frames_started > frame);
    measured = int'(written - frame_start_cycle[frame]);
    if (measured != offset && aim_shift[offset] + offset - measured >= -4 && aim_shift[offset] + offset - measured <= 4)
      aim_shift[offset] += offset - measured;
    trial_frame[frame] = 1;
    trial_offset[frame] = measured;
    if (measured >= offset_min && measured <= offset_max) begin
      if (with_reset)
        reset_tried[measured] = 1;
      else
        offset_tried[measured] = 1;
    end
    commit_attempts++;
  endtask

  task automatic prepare_apb_trial(int frame, real delay);
    real commit_time;
    dma_open = frame + 1;
    program_to(case_frame_of[frame]);
    @(posedge pclk);
    commit_time = $realtime + 3.0 * PCLK_PERIOD_NS;
    parity_seen[(commit_count + 1) % 2]++;
    fork
      commit(0);
      begin
        #(mid_cycle(commit_time + delay) - $realtime);
        pulse_resets(0, 1);
      end
    join
    after_apb_reset($sformatf("presetn %0.2f ns after a commit", delay));
    commit_frame_expect = 0;
    frame_variant[frame] = VARIANT_EITHER;
    variant_fixed[frame] = 1;
    trial_frame[frame] = 1;
    open_frame(frame, cycle);
  endtask

  // A reset in the commit handshake. The frame start waits at the port, so it must be the first beat taken.
  task automatic prepare_handshake_trial(int frame, real delay, bit both);
    real commit_time;
    string what;
    what = $sformatf("rst_n %0.2f ns after a commit", delay);
    if (both)
      what = $sformatf("both resets %0.2f ns after a commit", delay);
    program_to(case_frame_of[frame]);
    wait_output(frame - 1);
    wait (smp_waiting == frame && dma_waiting == frame);
    @(posedge pclk);
    commit_time = $realtime + 3.0 * PCLK_PERIOD_NS;
    parity_seen[(commit_count + 1) % 2]++;
    fork
      commit(0);
      begin
        #(mid_cycle(commit_time + delay) - $realtime);
        fork
          pulse_resets(1, both);
          if (!both) begin
            repeat (4)
              @(posedge clk);
            dma_open = frame + 1;
            smp_open = frame + 1;
          end
          if (!both)
            status_in_reset(what);
        join
      end
    join
    trial_frame[frame] = 1;
    if (both) begin
      after_both_reset(what);
      program_to(case_frame_of[frame]);
      commit(1);
      open_frame(frame, apb_complete_cycle + commit_margin);
    end else
      after_core_reset(what);
  endtask

  // A reset in the middle of the previous frame, with both streams going on
  task automatic prepare_midband_trial(int frame, bit both);
    int previous;
    int beats;
    string what;
    previous = case_frame_of[frame - 1];
    beats = last_beat(previous) - int'(frames_mem[previous]);
    what = "rst_n in mid-band";
    if (both)
      what = "both resets in mid-band";
    if (!both) begin
      program_to(case_frame_of[frame]);
      commit(1);
    end
    wait (frames_started >= frame && smp_frame_beats_sent >= (2 * beats) / 5);
    wait (m_pix_tvalid === 1'b1);
    frame_cut[frame - 1] = 1;
    #(mid_cycle($realtime) - $realtime);
    fork
      pulse_resets(1, both);
      if (!both)
        status_in_reset(what);
    join
    trial_frame[frame] = 1;
    if (both) begin
      after_both_reset(what);
      program_to(case_frame_of[frame]);
      commit(1);
    end else
      after_core_reset(what);
    dma_open = frame + 1;
    open_frame(frame, apb_complete_cycle + commit_margin);
  endtask

  // After the case's own frames: a gap inside a prefetch pair, a pair whose
  // eye mark is wrong, a sample sent twice, then a clean frame, all on the
  // first case frame without errors. After a prefetch fault its band and
  // the rest of its frame are not compared. The repeated sample must be
  // dropped and change no pixel. ERRORS must show each fault, and the last
  // frame must match again.
  task automatic prepare_extra_frame(int frame, int step);
    int k;
    k = 0;
    for (int i = num_frames - 1; i >= 0; i--)
      if (errors_mem[i][15:0] == 0)
        k = i;
    case_frame_of[frame] = k;
    if (step < 2) begin
      injected_kind[frame] = (step == 0) ? FAULT_GAP : FAULT_MARK;
      injected_band[frame] = (2 * bands > 1) ? 1 : 0;
      injected_pair[frame] = (width / 2 > 2) ? 2 : 0;
      injected_beat[frame] = (step == 0) ? 5 : 0;
    end
    if (step == 2) begin
      repeat_frame = frame;
      repeat_beat = -1;
      for (int beat = (int'(frames_mem[k]) + last_beat(k)) / 2; beat < last_beat(k) && repeat_beat < 0; beat++)
        if (smp_mem[beat][209] || smp_mem[beat][227] || smp_mem[beat][245])
          repeat_beat = beat;
      $display("run frame %0d (case frame %0d): a sample of beat %0d is sent again", frame, k, repeat_beat);
    end
    prepare_normal(frame);
  endtask

  // Case frame and preparation of each run frame
  task automatic prepare_frame(int frame, output bit more);
    bit sweep;
    sweep = test == "commit" || test == "commit_edge" || test == "reset_apb" || test == "reset_core" ||
            test == "reset_both";
    more = 1;
    if (first_run_frame > 0) begin
      more = frame - first_run_frame < num_frames && frame < MAX_RUN_FRAMES - 1;
      if (more) begin
        case_frame_of[frame] = frame - first_run_frame;
        prepare_normal(frame);
      end
      return;
    end
    if (sweep && trials_done >= trials) begin
      more = 0;
      return;
    end
    if (frame >= MAX_RUN_FRAMES - 1 || (frames_limit > 0 && frame >= frames_limit)) begin
      if (sweep)
        fail($sformatf("%s sweep stopped after %0d of %0d trials at the frame limit", test, trials_done, trials));
      more = 0;
      return;
    end
    if (!sweep && extra_frames && frame >= passes * num_frames && frame < passes * num_frames + 4) begin
      prepare_extra_frame(frame, frame - passes * num_frames);
      return;
    end
    if (!sweep && (frame >= passes * num_frames || (mirror_holds && mirror_covered()))) begin
      more = 0;
      return;
    end

    // The edge sweep runs the late frame straight after the frame before it
    if (test == "commit_edge") begin
      int offset;
      bit with_reset;
      if (reset_follow) begin
        reset_follow = 0;
        case_frame_of[frame] = late_frame;
        frame_variant[frame] = VARIANT_EITHER;
        variant_fixed[frame] = 1;
        open_frame(frame, cycle);
      end else if (pending) begin
        case_frame_of[frame] = pending_frame;
        prepare_normal(frame);
      end else if (!commit_ready(frame)) begin
        case_frame_of[frame] = (frame < late_frame) ? frame : late_frame - 1;
        prepare_normal(frame);
      end else if (commit_attempts >= 3 * trials) begin
        fail($sformatf("commit edge sweep: %0d of %0d offsets reached in %0d tries", offsets_reached(0) + offsets_reached(1),
                       trials, commit_attempts));
        more = 0;
      end else begin
        with_reset = offsets_reached(0) == offset_max - offset_min + 1 ||
                     (offsets_reached(1) < offset_max - offset_min + 1 && commit_attempts % 2 == 1);
        offset = next_offset(with_reset);
        case_frame_of[frame] = late_frame;
        prepare_edge_trial(frame, offset, with_reset);
        trials_done = offsets_reached(0) + offsets_reached(1);
      end
      return;
    end

    // The commit and presetn sweeps run the late frame of the case after the frame before it, over and over.
    // Commits after the frame start cannot be taken by it, so they run the frame before with its own settings.
    if (test == "commit" || test == "reset_apb") begin
      bit ready;
      int offset;
      ready = frame >= late_frame && !pending && core_set == canonical_set(late_frame - 1);
      offset = next_offset(0);
      if (pending)
        case_frame_of[frame] = pending_frame;
      else if (ready && test == "commit")
        case_frame_of[frame] = (offset < 0) ? late_frame : late_frame - 1;
      else if (ready && normal_frames_owed == 0)
        case_frame_of[frame] = late_frame;
      else
        case_frame_of[frame] = (frame < late_frame) ? frame : late_frame - 1;
      if (test == "commit" && ready) begin
        if (commit_attempts >= 2 * trials) begin
          fail($sformatf("commit offsets %0d to %0d: %0d of %0d reached in %0d tries", offset_min, offset_max,
                         trials_done, offset_max - offset_min + 1, commit_attempts));
          more = 0;
          return;
        end
        prepare_commit_trial(frame, offset);
        trials_done = offsets_reached(0);
      end else if (test == "reset_apb" && ready && normal_frames_owed == 0) begin
        prepare_apb_trial(frame, sweep_delay(trials_done));
        normal_frames_owed = 1 + trials_done % 2;
        trials_done++;
      end else begin
        prepare_normal(frame);
        if (normal_frames_owed > 0)
          normal_frames_owed--;
      end
      return;
    end

    case_frame_of[frame] = frame % num_frames;
    hold_prefetch[frame] = band_turns && case_frame_of[frame] != num_frames - 1;
    if ((test == "reset_core" || test == "reset_both") && frame > 0) begin
      if (trials_done == 0 || trials_done == trials / 2)
        prepare_midband_trial(frame, test == "reset_both");
      else
        prepare_handshake_trial(frame, sweep_delay(trials_done - 1 - (trials_done > trials / 2)), test == "reset_both");
      trials_done++;
    end else
      prepare_normal(frame);
  endtask

  task automatic run_frames();
    fork
      sample.run(MAX_RUN_FRAMES);
      dma.run(MAX_RUN_FRAMES);
    join_none
    play_frames(0);
  endtask

  task automatic play_frames(int first);
    bit more;
    for (int frame = first; frame < MAX_RUN_FRAMES; frame++) begin
      // A frame that must follow the one before without a gap is prepared first. Its ERRORS are read with
      // the next frame's, or in the band turn run after it has started.
      if (frame > first) begin
        wait (frames_started >= frame);
        status_after_start(frame - 1);
        if (errors_per_frame && !early_gate && !(test == "commit_edge" && commit_ready(frame))) begin
          wait_output(frame - 1);
          check_errors(frame - 1);
        end
      end
      prepare_frame(frame, more);
      if (frame > first && errors_per_frame && early_gate) begin
        wait_output(frame - 1);
        check_errors(frame - 1);
      end
      if (!more)
        break;
      last_frame = frame;
    end
    if (last_frame >= 0 && !frame_cut[last_frame])
      wait_output(last_frame);
    repeat (settle_cycles)
      @(posedge clk);
  endtask

  // Another case after the run's own frames, each of its frames once, from the next frame start on. The
  // unit is not reset, so the geometry changes with a commit, as between any two frames. Both input
  // streams go without gaps.
  task automatic play_next_case(string name);
    first_run_frame = last_frame + 1;
    $display("case %s from run frame %0d", name, first_run_frame);
    if (!load_case({"tests/cases/", name}))
      finish_run("the next case could not be loaded");
    if (has_b)
      finish_run({"the next case ", name, " has a second result, which only a sweep uses"});
    for (int frame = first_run_frame; frame < MAX_RUN_FRAMES; frame++) begin
      frame_variant[frame] = VARIANT_A;
      variant_fixed[frame] = 1;
      frame_cut[frame] = 0;
      injected_kind[frame] = 0;
      hold_prefetch[frame] = 0;
      received[0][frame] = 0;
      received[1][frame] = 0;
      mismatch_a[0][frame] = 0;
      mismatch_a[1][frame] = 0;
      mismatch_b[0][frame] = 0;
      mismatch_b[1][frame] = 0;
      frame_beats[frame] = 0;
      free_groups[frame] = 0;
    end
    for (int beat = 0; beat < num_beats; beat++)
      smp_accept_frame[beat] = -2;
    for (int i = 0; i < num_regs; i++)
      if (setting_index(regs_mem[i][43:32]) < 0)
        finish_run($sformatf("regs.hex entry %0d writes 0x%03h, which is not a setting", i, regs_mem[i][43:32]));
    errors_per_frame = 0;
    if (has_errors && errors_judged)
      for (int k = 0; k < num_frames; k++)
        if (errors_mem[k][15:0] != 0)
          errors_per_frame = 1;
    extra_frames = 0;
    frame_stalls = 0;
    sustained = 0;
    smp_gap_pct = 0;
    hpf_gap_pct = 0;

    // The shadow still holds what the unit has, but the sets are counted in the new case's frames.
    prog_set = -1;
    prog_frame = -1;
    core_set = -1;
    pixels.frame = first_run_frame;
    pixels.index = -1;
    write_back.frame = first_run_frame;
    write_back.index = -1;
    play_frames(first_run_frame);
    final_checks();
  endtask

  // Register block checks of the apb run, before any traffic
  task automatic register_checks();
    logic [31:0] data;
    logic [31:0] value;
    logic error;
    logic [11:0] unmapped [0:19];
    logic [31:0] written [0:NUM_SETTINGS-1];

    expect_reset_values("after the first reset", 1);
    wait_core_ready("after the first reset");
    apb.read(ADDR_CTRL, data);

    for (int i = 0; i < NUM_SETTINGS; i++) begin
      apb.write(setting_addr(i), '1);
      apb.expect_read(setting_addr(i), setting_mask(i), '1, "all ones written, unlisted bits read as 0");
      apb.write(setting_addr(i), '0);
      apb.expect_read(setting_addr(i), '0, '1, "zero written");
      value = draw(control_state);
      apb.write(setting_addr(i), value);
      written[i] = value & setting_mask(i);
      apb.expect_read(setting_addr(i), written[i], '1, "random value written");
    end

    // Read-only registers ignore writes
    apb.write(ADDR_ID, draw(control_state));
    apb.write(ADDR_STATUS, '1);
    apb.write(ADDR_ERRORS, '1);
    apb.write(ADDR_FRAME_COUNT, '1);
    apb.write(ADDR_REVISION, ~revision_value);
    apb.expect_read(ADDR_ID, ID_VALUE, '1, "ID after a write");
    apb.expect_read(ADDR_REVISION, revision_value, '1, "REVISION after a write");
    apb.expect_read(ADDR_STATUS, 32'h2, '1, "STATUS after a write");
    apb.expect_read(ADDR_ERRORS, 32'h0, '1, "ERRORS after a write");
    apb.expect_read(ADDR_FRAME_COUNT, 32'h0, '1, "FRAME_COUNT after a write");

    // Unmapped and unaligned addresses answer with pslverr and change nothing
    unmapped = '{12'h058, 12'h018, 12'h01C, 12'h02C, 12'h050, 12'h054, 12'h07C, 12'h080, 12'h0FC, 12'h100,
                 12'h200, 12'h400, 12'h800, 12'hFFC, 12'h001, 12'h022, 12'h043, 12'h000, 12'h000, 12'h000};
    for (int i = 17; i < 20; i++)
      unmapped[i] = {draw(control_state) % 1024, 2'b00} | 12'h100;
    for (int i = 0; i < 20; i++) begin
      apb.transfer(1, unmapped[i], draw(control_state), data, error);
      check(error === 1'b1, $sformatf("write to unmapped 0x%03h: pslverr %b", unmapped[i], error));
      apb.transfer(0, unmapped[i], 32'h0, data, error);
      check(error === 1'b1, $sformatf("read of unmapped 0x%03h: pslverr %b", unmapped[i], error));
    end
    for (int i = 0; i < NUM_SETTINGS; i++)
      apb.expect_read(setting_addr(i), written[i], '1, "setting after unmapped writes");
    for (int i = 0; i < NUM_SETTINGS; i++)
      apb.write(setting_addr(i), setting_reset(i));
    forget_programmed_set();
    reset_checks = 0;
    expect_reset_values("after the settings were written back", 1);

    // CTRL with both bits 0, and CLEAR_ERRORS with no error, do nothing
    apb.write(ADDR_CTRL, 32'h0);
    apb.expect_read(ADDR_STATUS, 32'h2, '1, "STATUS after CTRL written with 0");
    apb.write(ADDR_CTRL, CTRL_CLEAR_ERRORS);
    watch_clear(32'h0);
    apb.expect_read(ADDR_ERRORS, 32'h0, '1, "ERRORS after CLEAR_ERRORS");
    apb.expect_read(ADDR_STATUS, 32'h2, '1, "STATUS after CLEAR_ERRORS");
  endtask

  // A second commit while the first is pending must be ignored, and frame 0 shows which set was used.
  task automatic ignored_commit();
    logic [31:0] geometry;
    case_frame_of[0] = 0;
    program_to(0);
    commit(1);
    apb.read(ADDR_GEOMETRY, geometry);
    apb.write(ADDR_GEOMETRY, geometry ^ 32'h0000_0004);
    apb.write(ADDR_CTRL, CTRL_COMMIT);
    apb.expect_read(ADDR_STATUS, 32'h3, 32'hFFFF_0003, "STATUS after a commit while PENDING");
    apb.write(ADDR_GEOMETRY, geometry);
    dma_open = 1;
    open_frame(0, apb_complete_cycle + commit_margin);
  endtask

  // Commits written back to back from before a frame start until well after
  // it. Those written while PENDING reads 1 are ignored, and the first one
  // after the frame start's commit clears it is taken, so the next frame
  // start must apply it. One of these writes can fall in the pclk cycle in
  // which the acknowledge arrives, which no single commit reaches.
  task automatic commit_burst(int frame);
    logic [31:0] status;
    int writes;
    program_to(case_frame_of[frame]);
    commit(1);
    dma_open = frame + 1;
    open_frame(frame, apb_complete_cycle + commit_margin);
    writes = 0;
    while (writes < 400 && !(frames_started > frame &&
                             cycle >= frame_start_cycle[frame] + longint'(BURST_PCLK_AFTER_START * PCLK_PERIOD_NS / clk_period_ns))) begin
      apb.write(ADDR_CTRL, CTRL_COMMIT);
      writes++;
    end
    check(frames_started > frame, $sformatf("run frame %0d did not start during %0d commit writes", frame, writes));
    read_status(status);
    check(status[0] === 1'b1, $sformatf("STATUS.PENDING is 0 after commits written until %0d pclk cycles after the start of run frame %0d",
                                         BURST_PCLK_AFTER_START, frame));
    pending = 1;
    burst_due_frame = frame + 1;
    while (cycle < apb_complete_cycle + commit_margin)
      @(posedge clk);
  endtask

  // Stall cycles of the directed run by column and by edge
  task automatic edge_checks();
    int k;
    int stalls [0:EDGE_COUNT-1];
    int total;
    int fill;
    int first_release;
    k = case_frame_of[0];
    check(smp_idle_at_last_beat == 0, $sformatf("sample stream idle for %0d cycles in the edges run", smp_idle_at_last_beat));
    for (int boundary = 0; boundary < EDGE_COUNT; boundary++)
      stalls[boundary] = 0;
    first_release = release_of(group_at(k, 0, 0, 0));
    fill = 0;
    for (int beat = frames_mem[k]; beat <= first_release; beat++)
      fill += smp_refused[beat];
    stalls[0] = fill;
    for (int band_stream = 0; band_stream < 2; band_stream++)
      for (int x = 0; x < width; x++) begin
        int from;
        int to;
        int refused;
        int beats;
        longint cycles;
        bit last;
        last = band_stream == 1 && x == width - 1;
        from = release_of(group_at(k, band_stream, x, 0));
        if (x + 1 < width)
          to = release_of(group_at(k, band_stream, x + 1, 0));
        else if (!last)
          to = release_of(group_at(k, 1, 0, 0));
        else
          to = release_of(group_at(k, band_stream, x, 7));
        refused = 0;
        for (int beat = from + 1; beat <= to; beat++)
          refused += smp_refused[beat];
        cycles = smp_accept_cycle[to] - smp_accept_cycle[from] + last;
        beats = to - from + last;
        stalls[edge_of(band_stream, x)] += refused;
        if (cycles != 8)
          $display("%s band column %0d: %0d cycles, %0d stall cycles, %0d beats without a release",
                   band_stream == 0 ? "left" : "right", x, cycles, refused, beats - 8);
      end
    total = 0;
    for (int boundary = 0; boundary < EDGE_COUNT; boundary++) begin
      total += stalls[boundary];
      check(stalls[boundary] <= edge_limit(boundary),
            $sformatf("%s (%s): %0d stall cycles, expected at most %0d", edge_name(boundary), edge_kind(boundary),
                      stalls[boundary], edge_limit(boundary)));
    end
    check(total <= EDGES_TOTAL_LIMIT, $sformatf("edges run: %0d stall cycles, expected at most %0d", total, EDGES_TOTAL_LIMIT));
    $display("FIGURE stall_cycles %0d", total);
    $display("FIGURE fill_cycles %0d", fill);
    for (int boundary = 0; boundary < EDGE_COUNT; boundary++)
      $display("FIGURE stall_cycles_at_%s %0d", edge_name(boundary), stalls[boundary]);
  endtask

  // Band turns of the band turn run. A band's first release can come three cycles after the last release
  // of the band before, with the band-start beat and one more beat in between.
  task automatic band_turn_checks();
    for (int frame = 0; frame <= last_frame; frame++) begin
      int k;
      k = case_frame_of[frame];
      for (int band_stream = 1; band_stream < 2 * bands; band_stream++) begin
        int last_group;
        int first_group;
        int start;
        int earlier;
        int turn;
        last_group = group_at(k, band_stream - 1, width - 1, 7);
        first_group = group_at(k, band_stream, 0, 0);
        start = band_start_beat(k, band_stream);
        if (!delivered[last_group] || start < 0)
          continue;
        earlier = release_of(last_group);
        if (smp_accept_frame[earlier] != frame || smp_accept_frame[start] != frame) begin
          fail($sformatf("run frame %0d, band %0d of the stream: the band turn was not seen", frame, band_stream));
          continue;
        end
        check(smp_accept_cycle[start] == smp_accept_cycle[earlier] + 1,
              $sformatf("run frame %0d, band %0d of the stream: band-start beat taken %0d cycles after the last release, not 1",
                        frame, band_stream, smp_accept_cycle[start] - smp_accept_cycle[earlier]));
        // A band laid out early keeps s_smp_tready high in the cycle after its start beat, and a frame start
        // taken then waits in the port register while the plan is flushed. Otherwise s_smp_tready is low for
        // one cycle after the bad beat. Either way the frame start is taken within three cycles.
        if (!delivered[first_group]) begin
          turn = int'(frame_start_cycle[frame + 1] - smp_accept_cycle[start]);
          $display("run frame %0d, band %0d of the stream: band start with a wrong mark %0d cycles after the last release, next frame start %0d cycles after it",
                   frame, band_stream, smp_accept_cycle[start] - smp_accept_cycle[earlier], turn);
          check(frame < last_frame && turn <= 3,
                $sformatf("run frame %0d: the frame start after a band mark mismatch was taken %0d cycles after it, more than 3",
                          frame, turn));
          continue;
        end
        turn = int'(smp_accept_cycle[release_of(first_group)] - smp_accept_cycle[earlier]);
        $display("run frame %0d, band %0d of the stream: band start %0d and first release %0d cycles after the last release%s",
                 frame, band_stream, smp_accept_cycle[start] - smp_accept_cycle[earlier], turn,
                 hold_prefetch[frame] ? $sformatf(", prefetch held, pairs 0 to 3 in after %0d",
                                                  first_pairs_cycle[frame][band_stream] - smp_accept_cycle[earlier]) : "");
        check(smp_accept_cycle[start + 1] == smp_accept_cycle[earlier] + 2,
              $sformatf("run frame %0d, band %0d of the stream: the beat after the band start taken %0d cycles after the last release, not 2",
                        frame, band_stream, smp_accept_cycle[start + 1] - smp_accept_cycle[earlier]));
        check(turn >= EARLIEST_FIRST_RELEASE,
              $sformatf("run frame %0d, band %0d of the stream: first release %0d cycles after the last release", frame, band_stream, turn));
        if (!hold_prefetch[frame])
          check(turn == EARLIEST_FIRST_RELEASE,
                $sformatf("run frame %0d, band %0d of the stream: first release %0d cycles after the last release, not %0d",
                          frame, band_stream, turn, EARLIEST_FIRST_RELEASE));
      end
    end
  endtask

  // A release in the beat right after a band-start beat is dropped with the
  // rest of the frame. The expected files hold that outcome, so here we only
  // make sure that the case reached it: the band-start beat taken in the
  // cycle after the left band's last release, and the beat with the release
  // in the cycle after that.
  task automatic early_release_check();
    int reached;
    reached = 0;
    for (int frame = 0; frame <= last_frame; frame++) begin
      int k;
      int start;
      int earlier;
      k = case_frame_of[frame];
      start = band_start_beat(k, 1);
      if (start < 0 || start + 1 >= last_beat(k) || smp_mem[start + 1][246] !== 1'b1)
        continue;
      earlier = release_of(group_at(k, 0, width - 1, 7));
      if (earlier < 0 || smp_accept_frame[earlier] != frame || smp_accept_frame[start + 1] != frame) begin
        fail($sformatf("run frame %0d: the release beside the right band's start was not taken", frame));
        continue;
      end
      $display("run frame %0d: right band start %0d and the beat with the release %0d cycles after the left band's last release",
               frame, smp_accept_cycle[start] - smp_accept_cycle[earlier], smp_accept_cycle[start + 1] - smp_accept_cycle[earlier]);
      check(smp_accept_cycle[start] == smp_accept_cycle[earlier] + 1 &&
            smp_accept_cycle[start + 1] == smp_accept_cycle[earlier] + 2,
            $sformatf("run frame %0d: band-start beat and the beat with the release taken %0d and %0d cycles after the left band's last release, not 1 and 2",
                      frame, smp_accept_cycle[start] - smp_accept_cycle[earlier],
                      smp_accept_cycle[start + 1] - smp_accept_cycle[earlier]));
      reached++;
    end
    check(reached > 0, "no run frame had a release in the beat after the right band's start");
  endtask

  // A band-start beat inside a band is dropped with the rest of the frame,
  // as the expected files have it. Here we only make sure that the case was
  // reached: the beat taken in the cycle after the release before it.
  task automatic inside_start_check();
    int reached;
    reached = 0;
    for (int frame = 0; frame <= last_frame; frame++) begin
      int k;
      int inside_beat;
      int group;
      k = case_frame_of[frame];
      inside_beat = inside_start[k];
      if (inside_beat < 0)
        continue;
      group = -1;
      for (int i = frame_first_group[k]; i < frame_first_group[k + 1]; i++)
        if (release_of(i) == inside_beat - 1)
          group = i;
      if (group < 0 || smp_accept_frame[inside_beat] != frame || smp_accept_frame[inside_beat - 1] != frame) begin
        fail($sformatf("run frame %0d: the band-start beat inside the band, beat %0d, was not taken after a release", frame, inside_beat));
        continue;
      end
      $display("run frame %0d: band-start beat inside band %0d of the stream taken %0d cycles after the release of column %0d, group %0d, and %0d cycles after the frame start, %0d groups left free",
               frame, group_band(group), smp_accept_cycle[inside_beat] - smp_accept_cycle[inside_beat - 1], group_column(group),
               group_row_group(group), smp_accept_cycle[inside_beat] - frame_start_cycle[frame], free_groups[frame]);
      check(smp_accept_cycle[inside_beat] == smp_accept_cycle[inside_beat - 1] + 1,
            $sformatf("run frame %0d: band-start beat inside the band taken %0d cycles after the release before it, not 1",
                      frame, smp_accept_cycle[inside_beat] - smp_accept_cycle[inside_beat - 1]));
      reached++;
    end
    check(reached > 0, "no run frame had a band-start beat inside a band");
  endtask

  // The presetn trials of the commit edge sweep, against the boundary of the trials without it
  task automatic reset_trial_checks(int latest_taken, int earliest_late);
    check(offsets_reached(1) == offset_max - offset_min + 1,
          $sformatf("presetn trials reached %0d of %0d offsets", offsets_reached(1), offset_max - offset_min + 1));
    for (int frame = 0; frame <= last_frame; frame++)
      if (reset_trial[frame]) begin
        bit new_here;
        bit new_next;
        new_here = mismatch_a[0][frame] == 0 && mismatch_a[1][frame] == 0;
        new_next = frame < last_frame && mismatch_a[0][frame + 1] == 0 && mismatch_a[1][frame + 1] == 0;
        $display("commit %0d cycles after the start of run frame %0d, presetn %0d cycles after the commit: %s set, then the %s set",
                 trial_offset[frame], frame, trial_delay[frame], new_here ? "new" : "old", new_next ? "new" : "old");
        if (new_here) begin
          check(trial_offset[frame] <= latest_taken + 1,
                $sformatf("run frame %0d took a commit %0d cycles after its start with presetn, later than without",
                          frame, trial_offset[frame]));
          check(new_next, $sformatf("run frame %0d took the new set and the frame after it the old one", frame));
        end else if (new_next)
          check(trial_offset[frame] >= earliest_late - 1,
                $sformatf("run frame %0d kept the old set and the next frame took the commit at offset %0d, which is taken by its own frame without presetn",
                          frame, trial_offset[frame]));
      end
  endtask

  task automatic final_checks();
    int frames;
    int offsets;
    int stall_cycles;
    bit ok;

    if (errors_judged && !errors_per_frame)
      apb.expect_read(ADDR_ERRORS, 32'h0, '1, "ERRORS at the end of the run");
    if (!errors_judged)
      note("ERRORS is not judged in this run");
    wait_core_ready("at the end of the run");

    frames = last_frame + 1;
    for (int frame = first_run_frame; frame < frames; frame++) begin
      int k;
      k = case_frame_of[frame];
      for (int stream = 0; stream < 2; stream++) begin
        string name;
        name = "pixel";
        if (stream == 1)
          name = "write-back";
        if (!frame_cut[frame])
          check(received[stream][frame] == frame_groups[k],
                $sformatf("run frame %0d: %0d %s groups, %0d expected", frame, received[stream][frame], name, frame_groups[k]));
        if (has_b) begin
          case (frame_variant[frame])
            VARIANT_A: begin
              check(mismatch_a[stream][frame] == 0,
                    $sformatf("run frame %0d (own settings): %0d %s groups differ, first %s", frame,
                              mismatch_a[stream][frame], name, first_mismatch_a[stream][frame]));
            end
            VARIANT_B: begin
              check(mismatch_b[stream][frame] == 0,
                    $sformatf("run frame %0d (previous settings): %0d %s groups differ, first %s", frame,
                              mismatch_b[stream][frame], name, first_mismatch_b[stream][frame]));
            end
            VARIANT_EITHER: begin
              check(mismatch_a[stream][frame] == 0 || mismatch_b[stream][frame] == 0,
                    $sformatf("run frame %0d matches neither settings: %0d and %0d %s groups differ, first %s", frame,
                              mismatch_a[stream][frame], mismatch_b[stream][frame], name, first_mismatch_a[stream][frame]));
            end
            default: fail($sformatf("run frame %0d has no expected variant", frame));
          endcase
        end
      end
    end

    if (test == "commit" || test == "commit_edge") begin
      int latest_taken;
      int earliest_late;
      latest_taken = -100;
      earliest_late = 100;
      offsets = 0;
      for (int o = offset_min; o <= offset_max; o++) begin
        if (offset_taken[o] + offset_late[o] > 0)
          offsets++;
        if (offset_taken[o] > 0)
          latest_taken = o;
        if (offset_late[o] > 0 && o < earliest_late)
          earliest_late = o;
        $display("commit offset %0d cycles: %0d taken by that frame, %0d by the next", o, offset_taken[o], offset_late[o]);
      end
      check(offsets == offset_max - offset_min + 1,
            $sformatf("commit offsets %0d to %0d: %0d of %0d tried", offset_min, offset_max, offsets,
                      offset_max - offset_min + 1));
      check(latest_taken < earliest_late,
            $sformatf("commit at offset %0d taken by its frame, at offset %0d not", latest_taken, earliest_late));
      if (test == "commit_edge")
        reset_trial_checks(latest_taken, earliest_late);
    end
    if (test == "reset_apb" || test == "reset_core" || test == "reset_both") begin
      $display("%s: %0d trials, %0d after an even and %0d after an odd number of commits",
               test, trials_done, parity_seen[0], parity_seen[1]);
      if (test != "reset_both" && trials_done > 2)
        check(parity_seen[0] > 0 && parity_seen[1] > 0, "resets were not tried after both even and odd commit counts");
    end

    if (sustained) begin
      check(smp_idle_at_last_beat == 0, $sformatf("sample stream idle for %0d cycles in the sustained run", smp_idle_at_last_beat));
      ok = east_beats[0] > 1 && last_sample_groups > 0;
      check(ok, "sustained run has too few pixel beats or no foveal group");
      if (ok) begin
        stall_cycles = int'(east_last_cycle[0] - east_first_cycle[0] + 1) - east_beats[0];
        check(stall_cycles <= SUSTAINED_STALL_LIMIT,
              $sformatf("sustained run stalled for %0d cycles, over the %0d of its geometry", stall_cycles, SUSTAINED_STALL_LIMIT));
        $display("FIGURE pixels_per_cycle %0.3f",
                 3.0 * east_beats[0] / real'(east_last_cycle[0] - east_first_cycle[0] + 1));
        $display("FIGURE latency_cycles_max %0d", latency_max);
        $display("FIGURE latency_cycles_min %0d", latency_min);
        $display("FIGURE latency_last_sample_max %0d", last_sample_max);
        $display("FIGURE latency_last_sample_min %0d", last_sample_min);
        $display("FIGURE cycles %0d", cycle);
        $display("FIGURE stall_cycles %0d", stall_cycles);
        $display("FIGURE workload_from_ns %0.1f", east_first_time);
        $display("FIGURE workload_to_ns %0.1f", east_last_time);
      end
    end
    if (frame_stalls && (smp_gap_pct != 0 || !east_always_ready))
      fail("stall cycles are judged only with a sample stream without gaps and both east streams ready");
    else if (frame_stalls) begin
      for (int frame = first_run_frame; frame < frames; frame++) begin
        int k;
        int stalls;
        int limit;
        k = case_frame_of[frame];
        stalls = int'(frame_last_cycle[frame] - frame_first_cycle[frame] + 1) - frame_beats[frame];
        limit = frame_stall_limit(case_name, k);
        $display("run frame %0d (case frame %0d): %0d pixel beats, %0d stall cycles, limit %0d", frame, k,
                 frame_beats[frame], stalls, limit);
        if (limit < 0)
          fail($sformatf("no stall limit for case frame %0d of case %s", k, case_name));
        else if (!frame_cut[frame])
          check(frame_beats[frame] == frame_groups[k] && stalls <= limit,
                $sformatf("run frame %0d (case frame %0d): %0d stall cycles over %0d pixel beats, over the %0d of its geometry",
                          frame, k, stalls, frame_beats[frame], limit));
      end
    end
    if (edge_stalls)
      edge_checks();
    if (mirror_holds)
      mirror_checks();
    if (band_turns)
      band_turn_checks();
    if (early_release)
      early_release_check();
    if (inside_starts)
      inside_start_check();
    if (latency_max >= 0 && east_always_ready)
      check(latency_max <= LATENCY_LIMIT, $sformatf("latency of %0d cycles over the limit of %0d", latency_max, LATENCY_LIMIT));
    $display("%0d cycles, %0d run frames, %0d core resets", cycle, last_frame + 1, core_resets);
    $display("status timing: PENDING 1 up to pclk edge %0d after %0d frame-start beats that applied a commit (0 from edge %0d), FRAME_COUNT old up to edge %0d after %0d frame starts (new from edge %0d), ERRORS set up to edge %0d after %0d clears (0 from edge %0d)",
             pending_late, pending_events, PENDING_CLEAR_EDGE, count_late, count_events, FRAME_COUNT_EDGE,
             errors_late, errors_events, ERRORS_CLEAR_EDGE);
    $display("latency from the releasing beat %0d to %0d cycles; from the last sample, over %0d foveal groups, %0d to %0d",
             latency_min, latency_max, last_sample_groups, last_sample_min, last_sample_max);
  endtask

  // Per-test settings
  task automatic configure();
    string default_case;
    default_case = test;
    probe_pct = 10;
    smp_gap_pct = 20;
    hpf_gap_pct = 20;
    junk_fields = 1;
    case (test)
      "workload": begin
        sustained = 1;
        probe_pct = 0;
        smp_gap_pct = 0;
        hpf_gap_pct = 0;
        junk_fields = 0;
      end
      "backpressure": begin
        default_case = "motion";
        east_always_ready = 0;
        stall_pct = 8;
      end
      "reset_core": begin
        default_case = "reset";
        always_commit = 1;
        errors_judged = 0;
        trials = 16;
        fine_steps = 6;
        coarse_ns = 7.0;
      end
      "reset_both": begin
        default_case = "reset";
        always_commit = 1;
        errors_judged = 0;
        trials = 8;
        fine_steps = 0;
        coarse_ns = 8.0;
      end
      "reset_apb": begin
        default_case = "commit";
        always_commit = 1;
        trials = 10;
        fine_steps = 5;
        coarse_ns = 12.0;
      end
      "commit": trials = 17;
      // Samples without gaps, so that each frame's stall cycles show how fast the plan is
      "loopback": begin
        loopback = 1;
        smp_gap_pct = 0;
        frame_stalls = 1;
      end
      "apb": begin
        default_case = "reset";
        frames_limit = 2 * COMMIT_BURSTS + 1;
      end
      "errors": extra_frames = 1;
      "motion", "lead", "coarse", "edge_motion": ;
      // Pauses of the case's own render pipe hold the releases back, and nothing else may
      "prefill_hold": begin
        smp_gap_pct = 0;
        hpf_gap_pct = 0;
      end
      "edges": begin
        default_case = "edges_stream";
        edge_stalls = 1;
        probe_pct = 0;
        smp_gap_pct = 0;
        hpf_gap_pct = 0;
        junk_fields = 0;
      end
      // Holds of the pixel stream make the release control wait between two groups
      "mirror_stall": begin
        east_always_ready = 0;
        smp_gap_pct = 0;
        hpf_gap_pct = 0;
        passes = 40;
        mirror_holds = 1;
      end
      "commit_edge": begin
        offset_min = -56;
        offset_max = 2;
        smp_gap_pct = 0;
        hpf_gap_pct = 0;
      end
      "band_turn": begin
        smp_gap_pct = 0;
        hpf_gap_pct = 0;
        early_gate = 1;
        band_turns = 1;
      end
      "band_early": begin
        smp_gap_pct = 0;
        hpf_gap_pct = 0;
        probe_pct = 0;
        early_release = 1;
      end
      // The write-back stream held in bursts while the pixel stream takes every beat
      "band_start_inside": begin
        smp_gap_pct = 0;
        hpf_gap_pct = 0;
        east_always_ready = 0;
        pix_always_ready = 1;
        stall_pct = 8;
        hold_max = 80;
        inside_starts = 1;
      end
      // A prefetch slower than the pixels holds the sample stream on the history
      "slow_prefetch": begin
        smp_gap_pct = 0;
        hpf_gap_pct = 0;
        pair_gap_min = 40;
        pair_gap_max = 40;
      end
      "slow_prefetch_random": begin
        default_case = "slow_prefetch";
        smp_gap_pct = 0;
        hpf_gap_pct = 0;
        pair_gap_min = 10;
        pair_gap_max = 60;
        east_always_ready = 0;
        stall_pct = 8;
      end
      default: begin
        finish_run($sformatf("unknown test '%s'", test));
      end
    endcase
    case_name = default_case;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("passes=%d", passes));
    void'($value$plusargs("frames=%d", frames_limit));
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("fine_steps=%d", fine_steps));
    void'($value$plusargs("coarse_ns=%f", coarse_ns));
    void'($value$plusargs("settle=%d", settle_cycles));
    void'($value$plusargs("commit_margin=%d", commit_margin));
    void'($value$plusargs("stall_limit=%d", stall_limit));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("gap_pct=%d", smp_gap_pct));
    void'($value$plusargs("hpf_gap_pct=%d", hpf_gap_pct));
    void'($value$plusargs("pair_gap_min=%d", pair_gap_min));
    void'($value$plusargs("pair_gap_max=%d", pair_gap_max));
    void'($value$plusargs("probe_pct=%d", probe_pct));
    void'($value$plusargs("stall_pct=%d", stall_pct));
    void'($value$plusargs("extra_frames=%d", extra_frames));
    void'($value$plusargs("frame_stalls=%d", frame_stalls));
    void'($value$plusargs("offset_min=%d", offset_min));
    void'($value$plusargs("offset_max=%d", offset_max));
    void'($value$plusargs("metal=%d", metal));
    void'($value$plusargs("then=%s", next_case));
    if (metal < 0 || metal > 15)
      finish_run($sformatf("metal revision %0d outside 0 to 15", metal));
    revision_value = {REVISION_MAJOR, REVISION_MINOR, 12'h000, 4'(metal)};
    if (next_case != "" && !(test inside {"backpressure", "errors", "motion", "lead", "coarse", "edge_motion", "prefill_hold"}))
      finish_run({"+then is for runs that play their case without a sweep, not for ", test});
    if (pair_gap_min < 0 || pair_gap_max < pair_gap_min)
      finish_run($sformatf("prefetch pair gaps %0d to %0d", pair_gap_min, pair_gap_max));
    if (offset_min < OFFSET_LOW || offset_max > OFFSET_HIGH || offset_min > offset_max)
      finish_run($sformatf("commit offsets %0d to %0d outside %0d to %0d", offset_min, offset_max, OFFSET_LOW, OFFSET_HIGH));
    if (test == "commit_edge")
      trials = 2 * (offset_max - offset_min + 1);
  endtask

  initial begin
    string dir;
    int period_ps;
    int step;
    real period_ns;

    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test))
      test = "";
    void'($value$plusargs("seed=%d", seed));
    period_ns = 0.7407;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_period_ns = period_ns;
    configure();
    control_state = seed_state(61);

    // Clocks
    clk_half_ps = int'(period_ns * 500.0);
    if (clk_half_ps < 1)
      clk_half_ps = 1;
    period_ps = 2 * clk_half_ps;
    clk_period_ns = period_ps / 1000.0;
    step = gcd(period_ps, 10000);
    pclk_phase_ps = clk_phase_ps + step * below(control_state, 10000 / step) + step / 4;
    if (step < 4)
      pclk_phase_ps = clk_phase_ps + 1 + below(control_state, 9999);
    reset_ns = RESET_PCLK_CYCLES * PCLK_PERIOD_NS;
    pclk_phase_ns = pclk_phase_ps / 1000.0;
    fork
      begin
        #(clk_phase_ps / 1000.0);
        forever begin
          clk = 1;
          #(clk_half_ps / 1000.0);
          clk = 0;
          #(clk_half_ps / 1000.0);
        end
      end
      begin
        #(pclk_phase_ps / 1000.0);
        forever begin
          pclk = 1;
          #(PCLK_PERIOD_NS / 2.0);
          pclk = 0;
          #(PCLK_PERIOD_NS / 2.0);
        end
      end
    join_none

    $display("test %s, case %s, seed %0d, clk period %0d ps, pclk phase %0d ps, resets %0.1f ns",
             test, case_name, seed, period_ps, pclk_phase_ps, reset_ns);
    dir = {"tests/cases/", case_name};
    void'($value$plusargs("case_dir=%s", dir));
    if (!load_case(dir))
      finish_run("the case could not be loaded");
    if ((test == "commit" || test == "commit_edge" || test == "reset_apb") && !has_b)
      finish_run({"the ", test, " run needs pix_b.hex and hwb_b.hex"});
    if (edge_stalls && (num_frames != 1 || bands != 1 || width != 256))
      finish_run({"the ", test, " run needs one frame of one band for each eye, 256 columns wide"});
    if (early_release && bands != 1)
      finish_run({"the ", test, " run needs one band for each eye"});
    for (int frame = 0; frame < MAX_RUN_FRAMES; frame++) begin
      frame_variant[frame] = has_b ? VARIANT_NONE : VARIANT_A;
      variant_fixed[frame] = !has_b;
      frame_cut[frame] = 0;
      injected_kind[frame] = 0;
      injected_band[frame] = 0;
      injected_pair[frame] = 0;
      injected_beat[frame] = 0;
      trial_frame[frame] = 0;
      trial_offset[frame] = 0;
      received[0][frame] = 0;
      received[1][frame] = 0;
      mismatch_a[0][frame] = 0;
      mismatch_a[1][frame] = 0;
      mismatch_b[0][frame] = 0;
      mismatch_b[1][frame] = 0;
      frame_beats[frame] = 0;
      free_groups[frame] = 0;
    end
    for (int o = OFFSET_LOW; o <= OFFSET_HIGH; o++) begin
      offset_taken[o] = 0;
      offset_late[o] = 0;
      offset_tried[o] = 0;
      aim_count[o] = 0;
      reset_tried[o] = 0;
      reset_aim_count[o] = 0;
      aim_shift[o] = 0;
    end
    parity_seen[0] = 0;
    parity_seen[1] = 0;
    for (int beat = 0; beat < num_beats; beat++)
      smp_accept_frame[beat] = -2;
    if (has_errors && errors_judged)
      for (int k = 0; k < num_frames; k++)
        if (errors_mem[k][15:0] != 0 || errors_b_mem[k][15:0] != 0)
          errors_per_frame = 1;
    if (extra_frames && errors_judged)
      errors_per_frame = 1;
    for (int i = 0; i < num_regs; i++)
      if (setting_index(regs_mem[i][43:32]) < 0)
        finish_run($sformatf("regs.hex entry %0d writes 0x%03h, which is not a setting", i, regs_mem[i][43:32]));
    forget_programmed_set();
    resync_wanted = 1;
    core_in_reset = 1;
    run_ready = 1;

    // Power-up resets
    #(reset_ns);
    rst_n = 1;
    presetn = 1;
    core_in_reset = 0;
    checks_on = 1;
    progress_cycle = cycle;
    apb.expect_read(ADDR_REVISION, revision_value, '1, "REVISION after the first reset");

    if (test == "apb") begin
      register_checks();
      fork
        sample.run(MAX_RUN_FRAMES);
        dma.run(MAX_RUN_FRAMES);
      join_none
      ignored_commit();
      last_frame = 0;
      for (int frame = 1; frame < frames_limit; frame++) begin
        wait (frames_started >= frame);
        status_after_start(frame - 1);
        case_frame_of[frame] = frame % num_frames;
        if (frame % 2 == 1 && frame < 2 * COMMIT_BURSTS)
          commit_burst(frame);
        else
          prepare_normal(frame);
        last_frame = frame;
      end
      wait (frames_started > last_frame);
      status_after_start(last_frame);
      wait_output(last_frame);
      repeat (settle_cycles)
        @(posedge clk);
    end else
      run_frames();
    final_checks();
    if (next_case != "")
      play_next_case(next_case);
    finish_run("");
  end

endmodule
