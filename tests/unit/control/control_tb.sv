// Testbench of the registers, the settings handshake and the resets
`timescale 1ps/1ps

module control_tb;
  import fru_pkg::*;

  localparam settings_t SETTINGS_RESET = '{
    blend: {8'd16, 8'd17, 8'd18, 8'd20, 8'd21, 8'd23, 8'd26, 8'd28,
            8'd32, 8'd37, 8'd43, 8'd51, 8'd64, 8'd85, 8'd128, 8'd255},
    region_right: 32'h40401010,
    region_left: 32'h40401010,
    fovea_right: {12'd1920, 12'd1920},
    fovea_left: {12'd1920, 12'd1920},
    threshold: 12'd256,
    jitter: 4'd0,
    bands: 8'd160,
    width4: 10'd960
  };

  localparam int RELOAD = 0;
  localparam int COMMIT = 1;

  typedef struct {
    int kind;
    int frame;
    settings_t set;
  } applied_t;

  // clocks
  int clk_half = 370;
  int pclk_half = 5000;
  int seed = 1;
  string test = "registers";
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("clk_half=%d", clk_half));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    void'($urandom(seed));
    forever begin
      #(clk_half);
      clk = !clk;
    end
  end

  initial begin
    #(1 + $urandom_range(pclk_half));
    forever begin
      #(pclk_half);
      pclk = !pclk;
    end
  end

  // pins
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  // resets as in the top
  logic core_rst_n;
  logic apb_rst_n;
  logic core_rst_n_apb;
  logic apb_rst_n_core;

  fru_reset_sync u_core_reset (.clk, .rst_n_async(rst_n), .rst_n(core_rst_n));
  fru_reset_sync u_apb_reset (.clk(pclk), .rst_n_async(presetn), .rst_n(apb_rst_n));
  fru_reset_sync u_core_reset_apb (.clk(pclk), .rst_n_async(rst_n), .rst_n(core_rst_n_apb));
  fru_reset_sync u_apb_reset_core (.clk, .rst_n_async(presetn), .rst_n(apb_rst_n_core));

  // units under test
  logic xfer_req;
  settings_t xfer_set;
  logic clear_toggle;
  logic xfer_ack;
  logic core_ready;
  logic [15:0] commit_frame;
  logic [15:0] frame_gray;
  logic [ERRORS-1:0] errors;
  logic set_load;
  settings_t set_now;
  logic next_pending;
  settings_t set_next;
  logic next_taken = 1'b0;
  logic frame_started = 1'b0;
  logic grp_valid = 1'b0;
  logic grp_frame_first = 1'b0;
  logic [ERRORS-1:0] err_event = '0;
  logic [11:0] cfg_threshold;
  logic [127:0] cfg_blend;

  fru_apb_regs u_regs (
    .pclk,
    .rst_n(apb_rst_n),
    .core_rst_n(core_rst_n_apb),
    .scan_en(1'b0),
    .psel,
    .penable,
    .pwrite,
    .paddr,
    .pwdata,
    .prdata,
    .pready,
    .pslverr,
    .xfer_req,
    .xfer_set,
    .clear_toggle,
    .xfer_ack,
    .core_ready,
    .commit_frame,
    .frame_gray,
    .errors
  );

  fru_core_settings u_settings (
    .clk,
    .rst_n(core_rst_n),
    .apb_rst_n(apb_rst_n_core),
    .scan_en(1'b0),
    .xfer_req,
    .xfer_set,
    .clear_toggle,
    .xfer_ack,
    .core_ready,
    .commit_frame,
    .frame_gray,
    .errors,
    .set_load,
    .set_now,
    .next_pending,
    .set_next,
    .next_taken,
    .frame_started,
    .grp_valid,
    .grp_frame_first,
    .err_event,
    .cfg_threshold,
    .cfg_blend
  );

  // bookkeeping
  int failures = 0;
  int checks = 0;

  task automatic fail(input string what);
    failures++;
    $error("%0t: %s", $time, what);
  endtask

  task automatic expect_equal(input string what, input logic [511:0] seen, input logic [511:0] wanted);
    checks++;
    if (seen !== wanted) begin
      fail($sformatf("%s: 0x%0h, expected 0x%0h", what, seen, wanted));
    end
  endtask

  // Ingest stand-in: frame starts on request while the core is ready, the
  // frame's first group a few cycles later, the active set, and the tile
  // settings that the first group of each frame must see in cycle 12.
  int cycle = 0;
  int frames_asked = 0;
  int frames_given = 0;
  int first_gap = 3;
  int long_gap = 0;
  int first_countdown = -1;
  int frames = 0;
  settings_t active;
  applied_t applied[$];
  logic tile_known = 1'b0;
  logic [139:0] tile_expect;
  logic [139:0] tile_next;
  int tile_switch_cycle = -1;
  logic ready_seen = 1'b0;
  int ready_drops = 0;
  logic xcheck_on = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    frame_started <= 1'b0;
    next_taken <= 1'b0;
    grp_valid <= 1'b0;
    grp_frame_first <= 1'b0;
    if (!core_rst_n) begin
      frames <= 0;
      frames_given <= frames_asked;
      first_countdown <= -1;
      tile_switch_cycle <= -1;
    end else begin
      if (set_load) begin
        active <= set_now;
        applied.push_back('{kind: RELOAD, frame: frames, set: set_now});
      end
      // A frame is far longer than the first group's way to the tiles,
      // so a frame start waits for the previous switch.
      if (frames_asked > frames_given && core_ready && first_countdown < 0 && tile_switch_cycle < cycle) begin
        frames_given <= frames_given + 1;
        frame_started <= 1'b1;
        next_taken <= next_pending;
        frames <= frames + 1;
        if (long_gap > 0) begin
          first_countdown <= long_gap;
        end else begin
          first_countdown <= $urandom_range(3) == 0 ? int'($urandom_range(300)) : first_gap;
        end
        if (next_pending) begin
          active <= set_next;
        end
      end
      if (first_countdown == 0) begin
        grp_valid <= 1'b1;
        grp_frame_first <= 1'b1;
        tile_next <= {active.threshold, active.blend};
        tile_switch_cycle <= cycle + 1 + TASK_CYCLE - GROUP_CYCLE;
      end
      if (first_countdown >= 0) begin
        first_countdown <= first_countdown - 1;
      end
    end
  end

  // tile settings and control outputs, checked in the middle of each cycle
  always @(negedge clk) begin
    if (!core_rst_n) begin
      tile_known = 1'b0;
    end

    // A commit taken in the first cycle of a core reset is dropped with the
    // frame, so only one taken outside the reset counts.
    if (core_rst_n && next_taken) begin
      applied.push_back('{kind: COMMIT, frame: frames, set: set_next});
    end
    if (core_rst_n && set_load) begin
      tile_known = 1'b1;
      tile_expect = {set_now.threshold, set_now.blend};
    end
    if (core_rst_n && cycle == tile_switch_cycle) begin
      tile_expect = tile_next;
    end
    if (core_rst_n && tile_known) begin
      expect_equal("tile settings", {cfg_threshold, cfg_blend}, tile_expect);
    end
    if (core_rst_n && ready_seen && !core_ready) begin
      ready_drops++;
    end
    if (core_rst_n && xcheck_on) begin
      if ($isunknown({xfer_ack, core_ready, set_load, next_pending, frame_gray, errors})) begin
        fail("core control output unknown");
      end
      if (core_ready && $isunknown({cfg_threshold, cfg_blend})) begin
        fail("tile settings unknown");
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_rst_n && xcheck_on) begin
      if ($isunknown({xfer_req, clear_toggle, pready, pslverr, prdata})) begin
        fail("APB control output unknown");
      end
    end
  end

  task automatic request_frame(input int delay);
    fork
      begin
        repeat (delay) @(posedge clk);
        #1;
        frames_asked = frames_asked + 1;
      end
    join_none
  endtask

  task automatic pulse_error(input logic [ERRORS-1:0] mask);
    @(posedge clk);
    #1;
    err_event = mask;
    @(posedge clk);
    #1;
    err_event = '0;
  endtask

  // APB master
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    logic done;
    @(posedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = wdata;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    done = 1'b0;
    while (!done) begin
      @(negedge pclk);
      done = pready;
      rdata = prdata;
      error = pslverr;
      @(posedge pclk);
      #1;
    end
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b1, addr, data, rdata, error);
    expect_equal($sformatf("pslverr of a write to 0x%03h", addr), error, 1'b0);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    apb_access(1'b0, addr, '0, data, error);
    expect_equal($sformatf("pslverr of a read of 0x%03h", addr), error, 1'b0);
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] wanted);
    logic [31:0] data;
    apb_read(addr, data);
    expect_equal($sformatf("read of 0x%03h", addr), data, wanted);
  endtask

  // settings as registers
  function automatic logic [31:0] register_of(input settings_t s, input int index);
    case (index)
      0: return {8'd0, s.bands, 6'd0, s.width4};
      1: return 32'(s.jitter);
      2: return 32'(s.threshold);
      3: return {4'd0, s.fovea_left[23:12], 4'd0, s.fovea_left[11:0]};
      4: return {4'd0, s.fovea_right[23:12], 4'd0, s.fovea_right[11:0]};
      5: return s.region_left;
      6: return s.region_right;
      default: return s.blend[32*(index-7)+:32];
    endcase
  endfunction

  function automatic logic [11:0] address_of(input int index);
    logic [11:0] table_of[11] = '{12'h020, 12'h024, 12'h028, 12'h030, 12'h034, 12'h038,
                                  12'h03C, 12'h040, 12'h044, 12'h048, 12'h04C};
    return table_of[index];
  endfunction

  function automatic settings_t random_settings();
    settings_t s;
    s.blend = {$urandom, $urandom, $urandom, $urandom};
    s.region_right = $urandom;
    s.region_left = $urandom;
    s.fovea_right = 24'($urandom);
    s.fovea_left = 24'($urandom);
    s.threshold = 12'($urandom);
    s.jitter = 4'($urandom);
    s.bands = 8'($urandom);
    s.width4 = 10'($urandom);
    return s;
  endfunction

  task automatic program_settings(input settings_t s);
    for (int i = 0; i < 11; i++) begin
      apb_write(address_of(i), register_of(s, i) | ($urandom & ~register_mask(i)));
    end
  endtask

  function automatic logic [31:0] register_mask(input int index);
    settings_t ones;
    ones = '1;
    return register_of(ones, index);
  endfunction

  task automatic check_programmed(input settings_t s);
    for (int i = 0; i < 11; i++) begin
      apb_expect(address_of(i), register_of(s, i));
    end
  endtask

  task automatic read_status(output logic pending, output logic ready, output logic [15:0] frame);
    logic [31:0] data;
    apb_read(12'h008, data);
    pending = data[0];
    ready = data[1];
    frame = data[31:16];
    expect_equal("STATUS unused bits", data[15:2], '0);
  endtask

  task automatic wait_settled(input string what);
    logic pending;
    logic ready;
    logic [15:0] frame;
    int tries;
    tries = 0;
    do begin
      read_status(pending, ready, frame);
      tries++;
    end while ((pending || !ready) && tries < 200);
    if (pending || !ready) begin
      fail($sformatf("%s: core not ready or commit still pending", what));
    end
  endtask

  // frame starts until the core has applied the pending commit
  task automatic frames_until_applied(input int delay);
    logic pending;
    logic ready;
    logic [15:0] frame;
    int tries;
    tries = 0;
    do begin
      request_frame(delay);
      repeat (delay + 2) @(posedge clk);
      read_status(pending, ready, frame);
      tries++;
    end while (pending && tries < 20);
  endtask

  task automatic commit_and_apply(input settings_t s, input int delay);
    logic pending;
    logic ready;
    logic [15:0] frame;
    int prior;
    prior = applied.size();
    program_settings(s);
    apb_write(12'h004, 32'h1);
    frames_until_applied(delay);
    wait_settled("commit");
    read_status(pending, ready, frame);
    if (applied.size() != prior + 1) begin
      fail($sformatf("commit applied %0d times", applied.size() - prior));
    end else begin
      expect_equal("committed set", applied[prior].set, s);
      expect_equal("commit kind", applied[prior].kind, COMMIT);
      expect_equal("COMMIT_FRAME", frame, 16'(applied[prior].frame));
    end
    expect_equal("active set", active, s);
  endtask

  // resets
  int reset_length;

  task automatic hold_reset(input int which, input int length, input int skew);
    if (which == 0 || which == 2) begin
      rst_n = 1'b0;
    end
    if (which == 1 || which == 2) begin
      presetn = 1'b0;
    end
    #(length);

    // a positive skew releases the APB reset later, a negative one earlier
    if (skew < 0 && (which == 1 || which == 2)) begin
      presetn = 1'b1;
      #(-skew);
    end
    if (which == 0 || which == 2) begin
      rst_n = 1'b1;
    end
    if (skew > 0) begin
      #(skew);
    end
    if (which == 1 || which == 2) begin
      presetn = 1'b1;
    end
  endtask

  task automatic reset_both();
    hold_reset(2, reset_length, 0);
    wait_settled("reset of both");
  endtask

  // Bench state at the moment of a reset, to count the handshake states
  // that the sweeps reached.
  int state_seen[int];

  int stale_starts = 0;

  always @(posedge pclk) begin
    if (apb_rst_n && u_regs.start && u_regs.ack_sync) begin
      stale_starts++;
    end
  end

  function automatic int handshake_state();
    return {u_regs.xfer_req, u_regs.wait_ack_low, u_regs.pending, u_settings.capturing,
            u_settings.check_count, u_settings.next_pending, u_settings.ack_due,
            u_settings.xfer_ack, u_settings.cfg_due, u_settings.core_ready};
  endfunction

  // tests
  task automatic test_registers();
    logic [31:0] data;
    logic error;
    logic [11:0] unmapped[8] = '{12'h060, 12'h018, 12'h01C, 12'h02C, 12'h050, 12'h100, 12'hFFC, 12'h022};
    settings_t s;

    // reset values, core still in reset
    rst_n = 1'b0;
    presetn = 1'b0;
    #(reset_length);
    presetn = 1'b1;
    apb_expect(12'h008, 32'h0);
    apb_expect(12'h000, 32'h4B465255);
    apb_expect(12'h014, 32'h01030000);
    apb_expect(12'h004, 32'h0);
    apb_expect(12'h00C, 32'h0);
    apb_expect(12'h010, 32'h0);
    check_programmed(SETTINGS_RESET);
    rst_n = 1'b1;
    wait_settled("first reload");
    expect_equal("reloaded set", active, SETTINGS_RESET);
    apb_expect(12'h008, 32'h2);

    // unmapped addresses
    foreach (unmapped[i]) begin
      apb_access(1'b0, unmapped[i], '0, data, error);
      expect_equal($sformatf("pslverr of 0x%03h", unmapped[i]), error, 1'b1);
      expect_equal($sformatf("read of 0x%03h", unmapped[i]), data, '0);
      apb_access(1'b1, unmapped[i], '1, data, error);
      expect_equal($sformatf("pslverr of 0x%03h", unmapped[i]), error, 1'b1);
    end
    check_programmed(SETTINGS_RESET);

    // every settings bit both ways
    s = '1;
    program_settings(s);
    check_programmed(s);
    s = '0;
    program_settings(s);
    check_programmed(s);
    repeat (4) begin
      s = random_settings();
      program_settings(s);
      check_programmed(s);
    end

    // read-only registers and an empty CTRL write
    apb_write(12'h000, 32'h0);
    apb_write(12'h008, 32'hFFFFFFFF);
    apb_write(12'h00C, 32'hFFFFFFFF);
    apb_write(12'h010, 32'hFFFFFFFF);
    apb_write(12'h004, 32'hFFFFFFFC);
    apb_expect(12'h000, 32'h4B465255);
    apb_expect(12'h008, 32'h2);
    apb_expect(12'h00C, 32'h0);
    apb_expect(12'h010, 32'h0);
    check_programmed(s);
    expect_equal("active set after reads", active, SETTINGS_RESET);

    // write and read back to back
    @(posedge pclk);
    #1;
    psel = 1'b1;
    pwrite = 1'b1;
    paddr = 12'h028;
    pwdata = 32'h00000ABC;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    @(posedge pclk);
    #1;
    penable = 1'b0;
    pwrite = 1'b0;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    @(negedge pclk);
    expect_equal("back-to-back read", prdata, 32'h00000ABC);
    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // frame starts asked for earlier have all gone out
  task automatic drain_frames();
    do begin
      @(posedge clk);
    end while (frames_given != frames_asked || first_countdown >= 0);
  endtask

  // whether the last commit write found a commit or reload outstanding,
  // or only the acknowledge of the last one returning
  logic commit_busy = 1'b0;
  logic commit_deferred = 1'b0;
  int busy_commits = 0;
  int deferred_commits = 0;

  always @(posedge pclk) begin
    if (u_regs.commit_write) begin
      commit_busy <= u_regs.xfer_req || u_regs.deferred;
      commit_deferred <= !u_regs.xfer_req && !u_regs.deferred && u_regs.wait_ack_low;
    end
  end

  task automatic test_commit();
    settings_t s;
    settings_t ignored;
    logic pending;
    logic ready;
    logic [15:0] frame;
    logic [31:0] data;
    int prior;
    reset_both();

    // plain commits with the frame start at various distances
    for (int delay = 1; delay < 200; delay += 13) begin
      commit_and_apply(random_settings(), delay);
    end
    apb_expect(12'h010, 32'(frames));

    // a commit while one is pending is ignored
    s = random_settings();
    program_settings(s);
    apb_write(12'h004, 32'h1);
    read_status(pending, ready, frame);
    expect_equal("PENDING after commit", pending, 1'b1);
    ignored = random_settings();
    program_settings(ignored);
    apb_write(12'h004, 32'h1);
    prior = applied.size();
    request_frame(5);
    wait_settled("commit under a pending one");
    expect_equal("sets applied", applied.size(), prior + 1);
    expect_equal("set applied", applied[prior].set, s);
    check_programmed(ignored);

    // A commit written right after another was applied waits until the
    // tiles have switched to the first one.
    repeat (3) begin
      drain_frames();
      s = random_settings();
      program_settings(s);
      apb_write(12'h004, 32'h1);
      ignored = random_settings();
      program_settings(ignored);
      prior = applied.size();
      long_gap = 3000;
      do begin
        @(posedge clk);
      end while (!next_pending);
      request_frame(3);
      do begin
        @(posedge clk);
      end while (!frame_started);
      long_gap = 0;
      wait_settled("first of two commits");
      apb_write(12'h004, 32'h1);
      frames_until_applied(3);
      wait_settled("second of two commits");
      expect_equal("sets applied", applied.size(), prior + 2);
      expect_equal("first set", applied[prior].set, s);
      expect_equal("second set", applied[prior+1].set, ignored);
    end

    // A commit while the acknowledge returns reads as pending and goes
    // out once the acknowledge is low.
    for (int delay = 0; delay < 8; delay++) begin
      drain_frames();
      s = random_settings();
      program_settings(s);
      apb_write(12'h004, 32'h1);
      ignored = random_settings();
      program_settings(ignored);
      prior = applied.size();
      fork
        begin
          do begin
            @(posedge clk);
          end while (!next_pending);
          request_frame(3);
        end
        begin
          do begin
            @(posedge pclk);
          end while (!u_regs.acked);
          repeat (delay) @(posedge pclk);
          apb_write(12'h004, 32'h1);
        end
      join
      if (commit_busy) begin
        wait_settled("commit after an acknowledge");
        request_frame(3);
        repeat (30) @(posedge pclk);
        expect_equal("sets applied", applied.size(), prior + 1);
        expect_equal("set applied", applied[applied.size()-1].set, s);
      end else begin
        if (commit_deferred) begin
          read_status(pending, ready, frame);
          expect_equal("PENDING after a deferred commit", pending, 1'b1);
        end
        frames_until_applied(3);
        expect_equal("sets applied", applied.size(), prior + 2);
        expect_equal("set applied", applied[applied.size()-1].set, ignored);
      end
      read_status(pending, ready, frame);
      expect_equal("COMMIT_FRAME", frame, 16'(applied[applied.size()-1].frame));
      busy_commits += commit_busy;
      deferred_commits += commit_deferred;
    end
    if (deferred_commits == 0) begin
      fail("no commit met a returning acknowledge");
    end

    // commit at every offset around a frame start
    for (int offset = -40; offset <= 60; offset++) begin
      s = random_settings();
      program_settings(s);
      prior = applied.size();
      fork
        begin
          if (offset < 0) begin
            repeat (-offset) @(posedge clk);
          end
          apb_write(12'h004, 32'h1);
        end
        begin
          if (offset > 0) begin
            repeat (offset) @(posedge clk);
          end
          #1;
          frames_asked = frames_asked + 1;
        end
      join
      repeat (20) @(posedge pclk);
      read_status(pending, ready, frame);
      if (pending) begin
        expect_equal("sets applied while pending", applied.size(), prior);
        request_frame(7);
        wait_settled("commit after its frame start");
        read_status(pending, ready, frame);
      end
      expect_equal("sets applied", applied.size(), prior + 1);
      expect_equal("set applied", applied[applied.size()-1].set, s);
      expect_equal("COMMIT_FRAME", frame, 16'(applied[applied.size()-1].frame));
    end
    apb_read(12'h010, data);
    expect_equal("FRAME_COUNT", data, 32'(frames));
  endtask

  int frames_past[4];

  always @(posedge pclk) begin
    frames_past[3] <= frames_past[2];
    frames_past[2] <= frames_past[1];
    frames_past[1] <= frames_past[0];
    frames_past[0] <= frames;
  end

  task automatic test_errors();
    logic [31:0] data;
    int waited;
    int low;
    reset_both();

    // sticky bits, each alone and all together
    for (int i = 0; i < ERRORS; i++) begin
      pulse_error(ERRORS'(1) << i);
      repeat (4) @(posedge pclk);
      apb_expect(12'h00C, 32'(ERRORS'(1) << i) | 32'((ERRORS'(1) << i) - 1));
    end
    repeat (3) begin
      pulse_error(ERRORS'($urandom));
    end

    // clear, timed from the end of the write
    apb_write(12'h004, 32'h2);
    waited = 0;
    while (errors != '0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (waited * 2 * clk_half > 4 * 2 * pclk_half) begin
      fail($sformatf("clear took %0d core cycles", waited));
    end
    repeat (4) @(posedge pclk);
    apb_expect(12'h00C, 32'h0);

    // an error in the cycle of the clear is kept
    pulse_error(7'h7F);
    fork
      apb_write(12'h004, 32'h2);
      begin
        do begin
          @(negedge clk);
        end while (!u_settings.clear);
        err_event = 7'h09;
        @(negedge clk);
        err_event = '0;
      end
    join
    repeat (4) @(posedge pclk);
    apb_expect(12'h00C, 32'h09);
    apb_write(12'h004, 32'h3);
    repeat (4) @(posedge pclk);
    apb_expect(12'h00C, 32'h0);

    // frame count through Gray code
    for (int i = 0; i < 40; i++) begin
      request_frame(0);
      repeat (2 + $urandom_range(20)) @(posedge clk);
      if ($urandom_range(3) == 0) begin
        low = frames_past[3];
        apb_read(12'h010, data);
        checks++;
        if (data > 32'(frames) || data < 32'(low)) begin
          fail($sformatf("FRAME_COUNT %0d outside %0d to %0d", data, low, frames));
        end
      end
    end
    drain_frames();
    repeat (6) @(posedge pclk);
    apb_expect(12'h010, 32'(frames));
  endtask

  // One sweep step: a commit of a new set with a frame start after it, and
  // a reset of the chosen kind at the given offset from the commit write.
  task automatic reset_in_commit(input int which, input int offset);
    settings_t old_set;
    settings_t new_set;
    settings_t after_set;
    logic pending;
    logic ready;
    logic [15:0] frame;
    logic [31:0] data;
    int prior;
    int drops;
    int count;
    logic late;
    logic follow;
    settings_t follow_set;
    time commit_end;
    time reset_end;

    reset_both();
    old_set = random_settings();
    commit_and_apply(old_set, 3);
    if ($urandom_range(1) == 1) begin
      commit_and_apply(random_settings(), 5);
    end
    old_set = active;

    // an odd number of clears, then errors to keep or lose
    apb_write(12'h004, 32'h2);
    repeat (6) @(posedge pclk);
    pulse_error(7'h55);
    new_set = random_settings();
    program_settings(new_set);
    prior = applied.size();
    drops = ready_drops;
    ready_seen = 1'b1;

    // After an APB reset alone, a new commit before the next frame start
    // must wait behind a commit that the core had already taken, so no
    // frame start comes before it.
    follow = which == 1 && $urandom_range(1) == 1;
    fork
      begin
        apb_write(12'h004, 32'h1);
        commit_end = $time;
      end
      if (!follow) begin
        request_frame(60);
      end
      begin
        #(offset);
        state_seen[handshake_state()] = 1;
        hold_reset(which, reset_length, 0);
        reset_end = $time;
        if (which != 0 && !psel) begin
          // first access after the APB reset
          apb_write(12'h028, 32'h123);
          apb_expect(12'h028, 32'h123);
          apb_write(12'h028, 32'(SETTINGS_RESET.threshold));
        end
      end
    join
    ready_seen = 1'b0;

    // A commit write held in wait states by the APB reset completes after
    // it and commits the reset values.
    late = which != 0 && commit_end > reset_end;
    follow = follow && !late;
    if (follow) begin
      follow_set = random_settings();
      program_settings(follow_set);
      apb_write(12'h004, 32'h1);
    end
    repeat (30) @(posedge pclk);
    if (which == 1) begin
      frames_until_applied(3);
    end
    wait_settled("after the reset");
    read_status(pending, ready, frame);

    case (which)
      0: begin
        // core alone: reload of the new set, programmed set kept
        expect_equal("reload after core reset", applied[applied.size()-1].kind, RELOAD);
        expect_equal("reloaded set", applied[applied.size()-1].set, new_set);
        count = 0;
        for (int i = prior; i < applied.size(); i++) begin
          if (applied[i].kind == COMMIT) begin
            count++;
            expect_equal("commit before the reset", applied[i].set, new_set);
            expect_equal("COMMIT_FRAME", frame, 16'(applied[i].frame));
          end
        end
        if (count == 0) begin
          expect_equal("COMMIT_FRAME", frame, 16'd0);
        end
        apb_expect(12'h010, 32'(frames));
        apb_expect(12'h00C, 32'h0);
        check_programmed(new_set);
      end
      1: begin
        // APB alone: no reload, the new set whole at one frame start or never
        expect_equal("core ready throughout", ready_drops, drops);
        request_frame(3);
        repeat (40) @(posedge pclk);
        count = 0;
        for (int i = prior; i < applied.size(); i++) begin
          if (applied[i].kind == RELOAD) begin
            fail("reload after an APB reset alone");
          end else if (follow && i == applied.size() - 1) begin
            expect_equal("commit after the APB reset", applied[i].set, follow_set);
            expect_equal("COMMIT_FRAME", frame, 16'(applied[i].frame));
          end else begin
            count++;
            expect_equal("set applied after an APB reset", applied[i].set, late ? SETTINGS_RESET : new_set);
            if (late) begin
              expect_equal("COMMIT_FRAME", frame, 16'(applied[i].frame));
            end
          end
        end
        if (count > 1 || (late && count == 0)) begin
          fail($sformatf("set applied %0d times", count));
        end
        if (follow && (applied.size() == prior || applied[applied.size()-1].set !== follow_set)) begin
          fail("commit after the APB reset not applied last");
        end
        expect_equal("active set", active, applied.size() > prior ? applied[applied.size()-1].set : old_set);
        expect_equal("PENDING", pending, 1'b0);
        if (!late && !follow) begin
          expect_equal("COMMIT_FRAME", frame, 16'd0);
        end
        apb_expect(12'h00C, 32'h55);
        check_programmed(follow ? follow_set : SETTINGS_RESET);
      end
      default: begin
        // both: reset values everywhere
        expect_equal("reload after both resets", applied[applied.size()-1].kind, RELOAD);
        expect_equal("reloaded set", applied[applied.size()-1].set, SETTINGS_RESET);
        expect_equal("COMMIT_FRAME", frame, 16'd0);
        apb_expect(12'h010, 32'(frames));
        apb_expect(12'h00C, 32'h0);
        check_programmed(SETTINGS_RESET);
      end
    endcase

    // the handshake works again
    after_set = random_settings();
    commit_and_apply(after_set, 4);
  endtask

  // A second reset at the given offset from the end of a core reset, which
  // falls into the reload handshake.
  task automatic reset_in_reload(input int which, input int offset);
    settings_t committed;
    reset_both();
    committed = random_settings();
    commit_and_apply(committed, 3);
    hold_reset(0, reset_length, 0);
    #(offset);
    state_seen[handshake_state()] = 1;
    hold_reset(which, reset_length, $urandom_range(2) == 0 ? int'($urandom_range(4 * pclk_half)) - 2 * pclk_half : 0);
    repeat (30) @(posedge pclk);
    wait_settled("after a reset in the reload");
    expect_equal("last change is a reload", applied[applied.size()-1].kind, RELOAD);
    if (which == 0) begin
      expect_equal("reloaded set", active, committed);
    end else if (which == 2) begin
      expect_equal("reloaded set", active, SETTINGS_RESET);
    end else if (active !== committed && active !== SETTINGS_RESET) begin
      fail("reload after an APB reset gave neither set");
    end
    commit_and_apply(random_settings(), 4);
  endtask

  // An acknowledge from before an APB reset that is still in the
  // synchronizer when the first commit after it is written. Timing alone
  // gets there only with a late synchronizer, so its output is held high.
  task automatic test_stale();
    settings_t old_set;
    int prior;
    logic pending;
    logic ready;
    logic [15:0] frame;
    reset_both();
    for (int hold = 1; hold <= 4; hold++) begin
      old_set = random_settings();
      program_settings(old_set);
      apb_write(12'h004, 32'h1);
      fork
        while (!u_settings.xfer_ack) begin
          request_frame(3);
          repeat (20) @(posedge clk);
        end
        begin
          do begin
            @(posedge clk);
          end while (!u_settings.xfer_ack);
          presetn = 1'b0;
        end
      join
      #(reset_length);
      force u_regs.ack_sync = 1'b1;
      presetn = 1'b1;
      prior = applied.size();
      fork
        apb_write(12'h004, 32'h1);
        begin
          @(posedge apb_rst_n);
          repeat (hold) @(posedge pclk);
          #1;
          release u_regs.ack_sync;
        end
      join
      frames_until_applied(3);
      wait_settled("commit behind an old acknowledge");
      read_status(pending, ready, frame);
      expect_equal("sets applied", applied.size(), prior + 1);
      expect_equal("set applied", applied[applied.size()-1].set, SETTINGS_RESET);
      expect_equal("COMMIT_FRAME", frame, 16'(applied[applied.size()-1].frame));
    end
    if (stale_starts == 0) begin
      fail("no request was raised behind an old acknowledge");
    end
    $display("requests raised behind an old acknowledge: %0d", stale_starts);
  endtask

  // FRAME_COUNT through a core reset, read in every pclk cycle of it. At a
  // count of 5 (Gray 0111) the reset clears three bits of the Gray copy in
  // one edge, and the synchronizers may pass any mix of them for a cycle,
  // which the bench forces. A read must give the count of before the
  // reset or 0, and 0 while the pclk copy of the reset is asserted. Reads
  // come every third pclk cycle, so the reset falls at each of three
  // phases against them.
  logic        gray_mixing = 1'b0;
  int          gray_mixes = 0;
  logic [15:0] gray_before;
  logic [15:0] gray_keep;
  int          since_fall = 0;
  logic        access_copy;
  logic        access_in_reset;
  int          access_cycle;

  always @(negedge rst_n) begin
    since_fall = 0;
  end

  always @(posedge pclk) begin
    since_fall <= since_fall + 1;
  end

  always @(negedge pclk) begin
    if (psel && penable) begin
      access_copy <= core_rst_n_apb;
      access_in_reset <= !rst_n || !core_rst_n_apb;
      access_cycle <= since_fall;
    end
  end

  always @(posedge pclk) begin
    logic [15:0] changed;
    gray_before = u_regs.frame_gray_sync;
    #1;
    changed = gray_before ^ u_regs.frame_gray_sync;
    if (gray_mixing && $countones(changed) > 1) begin
      do begin
        gray_keep = 16'($urandom) & changed;
      end while (gray_keep == '0 || gray_keep == changed);
      force u_regs.frame_gray_sync = (gray_before & gray_keep) | (u_regs.u_frame_sync.q & ~gray_keep);
      gray_mixes++;
      #(2 * pclk_half - 2);
      release u_regs.frame_gray_sync;
    end
  end

  task automatic test_frame_reset();
    logic [31:0] data;
    logic        error;
    logic        reading;
    int          covered[int];
    int          span;
    int          masked;
    reset_both();
    span = 1000;
    masked = 0;
    for (int round = 0; round < 24; round++) begin
      repeat (5) begin
        request_frame(0);
        drain_frames();
      end
      repeat (6) @(posedge pclk);
      apb_expect(12'h010, 32'd5);
      gray_mixing = 1'b1;
      reading = 1'b1;
      fork
        while (reading) begin
          apb_access(1'b0, 12'h010, '0, data, error);
          checks++;
          if (!access_copy && data != 0) begin
            fail($sformatf("FRAME_COUNT %0d while the pclk copy of the core reset is asserted", data));
          end else if (data != 0 && data != 5) begin
            fail($sformatf("FRAME_COUNT %0d in a core reset, neither the count before it nor 0", data));
          end
          if (access_in_reset) begin
            covered[access_cycle] = 1;
            masked += int'(!access_copy);
          end
        end
        begin
          @(posedge pclk);
          repeat (3 + round % 3) @(posedge pclk);
          #($urandom_range(2 * pclk_half - 1));
          hold_reset(0, reset_length, 0);
          @(posedge core_rst_n_apb);
          #1;
          if (since_fall < span) begin
            span = since_fall;
          end
          repeat (3) @(posedge pclk);
          reading = 1'b0;
        end
      join
      gray_mixing = 1'b0;
      wait_settled("core reset with FRAME_COUNT reads");
      apb_expect(12'h010, 32'd0);
    end
    for (int cycle = 0; cycle < span; cycle++) begin
      if (!covered.exists(cycle)) begin
        fail($sformatf("no FRAME_COUNT read in pclk cycle %0d of the core reset", cycle));
      end
    end
    if (gray_mixes == 0) begin
      fail("no mix of old and new Gray bits was forced");
    end
    $display("FRAME_COUNT reads in a core reset: %0d pclk cycles read, %0d reads masked, %0d mixes forced",
             span, masked, gray_mixes);
  endtask

  // A commit written while the core is in reset is completed by the reload.
  task automatic commit_in_core_reset(input int delay);
    settings_t s;
    logic pending;
    logic ready;
    logic [15:0] frame;
    reset_both();
    commit_and_apply(random_settings(), 3);
    s = random_settings();
    program_settings(s);
    rst_n = 1'b0;
    repeat (delay) @(posedge pclk);
    apb_write(12'h004, 32'h1);
    #(reset_length);
    rst_n = 1'b1;
    wait_settled("commit in a core reset");
    read_status(pending, ready, frame);
    expect_equal("last change is a reload", applied[applied.size()-1].kind, RELOAD);
    expect_equal("reloaded set", active, s);
    expect_equal("COMMIT_FRAME", frame, 16'd0);
  endtask

  task automatic test_reset(input int which);
    int span;
    int step;
    reset_both();
    if (which == 0) begin
      for (int delay = 0; delay < 8; delay++) begin
        commit_in_core_reset(delay);
      end
    end
    step = 2 * clk_half;
    span = 24 * pclk_half;
    for (int offset = 0; offset < span; offset += step) begin
      reset_in_commit(which, offset + $urandom_range(step - 1));
    end
    span = 24 * pclk_half;
    for (int offset = 0; offset < span; offset += step) begin
      reset_in_reload(which, offset + $urandom_range(step - 1));
    end
    $display("handshake states reached at a reset: %0d", state_seen.num());
    foreach (state_seen[state]) begin
      $display("  req %b wait %b pending %b | capturing %b count %0d next %b due %b ack %b cfg %b ready %b",
               state[10], state[9], state[8], state[7], state[6:5], state[4], state[3], state[2],
               state[1], state[0]);
    end
    $display("requests raised behind an old acknowledge: %0d", stale_starts);
  endtask

  initial begin
    reset_length = 4 * 2 * pclk_half;
    if (8 * 2 * clk_half > reset_length) begin
      reset_length = 8 * 2 * clk_half;
    end
    #(reset_length);
    case (test)
      "registers": test_registers();
      "commit": test_commit();
      "errors": test_errors();
      "reset_core": test_reset(0);
      "reset_apb": test_reset(1);
      "reset_both": test_reset(2);
      "stale": test_stale();
      "frame_reset": test_frame_reset();
      default: fail({"unknown test ", test});
    endcase
    $display("%s: %0d checks, %0d failures", test, checks, failures);
    if (failures == 0) begin
      $display("PASS %s", test);
    end else begin
      $display("FAIL %s", test);
    end
    $finish;
  end

  // Assertions watch only from the first reset on, because a random start
  // state breaks their invariants until then.
  initial begin
    $assertoff;
    do begin
      @(posedge pclk);
    end while (apb_rst_n !== 1'b0 || core_rst_n !== 1'b0);
    @(posedge pclk);
    $asserton;
  end

  // X check from the end of the first reset on
  initial begin
    @(posedge core_ready);
    xcheck_on = 1'b1;
  end

  initial begin
    #(64'd2_000_000_000);
    fail("timeout");
    $finish;
  end

endmodule
