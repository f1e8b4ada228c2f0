// Unit testbench of fru_tile, checked against a reference of the arithmetic
// written from the specification.
module fru_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real  period_ns = 10.0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clk period %.4f ns", period_ns);
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // Tile
  logic         scan_en = 1'b0;
  logic [1:0]   scan_in = '0;
  logic [1:0]   scan_out;
  logic [191:0] bcast_data;
  logic [2:0]   cap_en = '0;
  logic [14:0]  cap_addr;
  logic         task_valid = 1'b0;
  logic [6:0]   task_nb;
  logic [159:0] task_hist;
  logic [5:0]   task_frac;
  logic         task_outside;
  logic [11:0]  cfg_threshold;
  logic [127:0] cfg_blend;
  logic         res_valid;
  logic [39:0]  res_pixel;
  logic [39:0]  res_texel;

  fru_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bcast_data(bcast_data),
    .cap_en(cap_en),
    .cap_addr(cap_addr),
    .task_valid(task_valid),
    .task_nb(task_nb),
    .task_hist(task_hist),
    .task_frac(task_frac),
    .task_outside(task_outside),
    .cfg_threshold(cfg_threshold),
    .cfg_blend(cfg_blend),
    .res_valid(res_valid),
    .res_pixel(res_pixel),
    .res_texel(res_texel)
  );

  localparam int LATENCY = 9;
  localparam int CYCLE_LIMIT = 400000;
  localparam int ERROR_LIMIT = 20;

  typedef struct {
    logic [6:0]   nb;
    logic [159:0] hist;
    logic [5:0]   frac;
    logic         outside;
    logic [11:0]  threshold;
    logic [127:0] blend;
  } task_t;

  typedef struct {
    int          due;
    logic [39:0] pixel;
    logic [39:0] texel;
  } result_t;

  // Bench state
  logic [63:0] shadow [32];
  result_t     expected [$];
  int          now = 0;
  int          last_task = -100;
  int          last_captures = 0;
  bit          reset_seen = 1'b0;
  int          errors = 0;
  int          results = 0;
  int          tasks = 0;
  int          band_rejects = 0;
  int          threshold_rejects = 0;
  int          kept = 0;
  int          full_counts = 0;
  int          skid_reads = 0;
  int          bypass_cases [6][3];
  int          sweep_rounds = 0;
  int          clock_cycles = 0;

  // Stimulus of the coming cycle
  logic [2:0]  slot_valid = '0;
  logic [4:0]  slot_entry [3];
  logic [63:0] slot_data [3];
  bit          task_armed = 1'b0;
  task_t       armed_task;

  // Reference
  function automatic int position_entry(logic [6:0] nb, int i, int j);
    int half;
    int k0;
    int column;
    int row;
    half = int'(nb[0]);
    k0 = int'(nb[2:1]);
    column = i;
    row = j + 1;
    if ((i == -1 && nb[3]) || (i == 1 && nb[4])) begin
      column = 0;
    end
    if ((j == -1 && nb[5]) || (j == 1 && nb[6])) begin
      row = 1;
    end
    return 16 * half + 4 * row + ((k0 + column + 4) % 4);
  endfunction

  function automatic int channel(logic [35:0] colour, int c);
    return int'(colour[12*c +: 12]);
  endfunction

  function automatic void reference(task_t t, output logic [39:0] pixel, output logic [39:0] texel,
                                    output bit rejected, output bit by_band);
    int ax;
    int ay;
    int n;
    int centre;
    int lo [3];
    int hi [3];
    int h [3];
    int e [3];
    logic [35:0] colour;
    logic [3:0]  count;
    ax = int'(t.frac[2:0]);
    ay = int'(t.frac[5:3]);
    n = int'(t.hist[40 * (2 * (ay >= 4) + (ax >= 4)) + 36 +: 4]);
    centre = position_entry(t.nb, 0, 0);
    rejected = t.outside;
    by_band = t.outside;
    for (int c = 0; c < 3; c++) begin
      lo[c] = 4095;
      hi[c] = 0;
      for (int i = -1; i <= 1; i++) begin
        for (int j = -1; j <= 1; j++) begin
          int v;
          v = channel(shadow[position_entry(t.nb, i, j)][35:0], c);
          if (v < lo[c]) lo[c] = v;
          if (v > hi[c]) hi[c] = v;
        end
      end
      e[c] = channel(shadow[centre][35:0], c);
      h[c] = ((8 - ax) * (8 - ay) * channel(t.hist[35:0], c)
            + ax * (8 - ay) * channel(t.hist[75:40], c)
            + (8 - ax) * ay * channel(t.hist[115:80], c)
            + ax * ay * channel(t.hist[155:120], c) + 32) >> 6;
      if (h[c] < lo[c] - int'(t.threshold) || h[c] > hi[c] + int'(t.threshold)) begin
        rejected = 1'b1;
      end
    end
    for (int c = 0; c < 3; c++) begin
      int clamped;
      int w;
      int o;
      clamped = h[c] < lo[c] ? lo[c] : (h[c] > hi[c] ? hi[c] : h[c]);
      w = int'(t.blend[8 * n +: 8]);
      o = clamped + ((w * (e[c] - clamped) + 128) >>> 8);
      if (o < 0) o = 0;
      if (o > 4095) o = 4095;
      colour[12*c +: 12] = rejected ? 12'(e[c]) : 12'(o);
    end
    count = rejected ? 4'd1 : (n >= 14 ? 4'd15 : 4'(n + 1));
    pixel = {shadow[centre][63:60], colour};
    texel = {count, colour};
  endfunction

  // Mismatch report
  // A run stops at the twentieth mismatch, so that a broken design ends
  // early and its log stays short.
  function automatic void fail(string message);
    $display("BENCH FAIL: %s", message);
    errors++;
    if (errors >= ERROR_LIMIT) begin
      $fatal(1, "BENCH FAIL: stopped after %0d mismatches", errors);
    end
  endfunction

  // Watchdog
  always @(posedge clk) begin
    clock_cycles++;
    if (clock_cycles > CYCLE_LIMIT) begin
      $display("BENCH FAIL: watchdog, no end after %0d cycles", CYCLE_LIMIT);
      $fatal(1, "watchdog");
    end
  end

  // Checks of one cycle's outputs
  task automatic check_outputs();
    if (reset_seen && $isunknown(res_valid)) begin
      fail($sformatf("cycle %0d: res_valid unknown", now));
    end
    if (expected.size() > 0 && expected[0].due == now) begin
      results++;
      if (res_valid !== 1'b1) begin
        fail($sformatf("cycle %0d: result missing", now));
      end else if (res_pixel !== expected[0].pixel || res_texel !== expected[0].texel) begin
        fail($sformatf("cycle %0d: pixel %h texel %h, expected %h %h", now, res_pixel, res_texel,
                       expected[0].pixel, expected[0].texel));
      end
      void'(expected.pop_front());
    end else if (reset_seen && res_valid !== 1'b0) begin
      fail($sformatf("cycle %0d: result without a task", now));
    end
  endtask

  // One cycle: check the outputs, then drive the armed captures and task
  task automatic step();
    int count;
    @(negedge clk);
    check_outputs();

    count = $countones(slot_valid);
    if (count + last_captures > 4) begin
      $fatal(1, "bench: %0d captures after %0d", count, last_captures);
    end
    for (int b = 0; b < 3; b++) begin
      for (int o = b + 1; o < 3; o++) begin
        if (slot_valid[b] && slot_valid[o] && slot_entry[b] == slot_entry[o]) begin
          $fatal(1, "bench: two captures of entry %0d", slot_entry[b]);
        end
      end
    end

    cap_en = slot_valid;
    cap_addr = 'x;
    bcast_data = 'x;
    for (int b = 0; b < 3; b++) begin
      if (slot_valid[b]) begin
        cap_addr[5*b +: 5] = slot_entry[b];
        bcast_data[64*b +: 64] = slot_data[b];
        shadow[slot_entry[b]] = slot_data[b];
      end
    end
    last_captures = count;
    slot_valid = '0;

    rst_n = 1'b1;
    task_valid = task_armed;
    task_nb = 'x;
    task_hist = 'x;
    task_frac = 'x;
    task_outside = 1'bx;
    cfg_threshold = 'x;
    cfg_blend = 'x;
    if (task_armed) begin
      result_t r;
      bit rejected;
      bit by_band;
      if (now - last_task < 4) begin
        $fatal(1, "bench: tasks %0d cycles apart", now - last_task);
      end
      task_nb = armed_task.nb;
      task_hist = armed_task.hist;
      task_frac = armed_task.frac;
      task_outside = armed_task.outside;
      cfg_threshold = armed_task.threshold;
      cfg_blend = armed_task.blend;
      reference(armed_task, r.pixel, r.texel, rejected, by_band);
      r.due = now + LATENCY;
      expected.push_back(r);
      last_task = now;
      tasks++;
      if (by_band) begin
        band_rejects++;
      end else if (rejected) begin
        threshold_rejects++;
      end else begin
        kept++;
      end
      if (r.texel[39:36] == 4'd15) begin
        full_counts++;
      end
      task_armed = 1'b0;
    end
    now++;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) step();
  endtask

  // A cycle without captures, so that the next may carry three
  task automatic quiet();
    if (last_captures > 0) begin
      step();
    end
  endtask

  task automatic wait_task_slot();
    while (now - last_task < 4) begin
      step();
    end
  endtask

  // Replay of a recorded run: the tile's inputs in every cycle, from the
  // files of the case folder. Each record starts with its cycle and holds
  // until the next one. The results are checked against the reference
  // like those of every other test.
  localparam int MAX_RECORDS = 1 << 16;

  logic [27:0]  reset_trace [MAX_RECORDS];
  logic [43:0]  capture_trace [MAX_RECORDS];
  logic [215:0] bus_trace [MAX_RECORDS];
  logic [199:0] task_trace [MAX_RECORDS];
  logic [163:0] settings_trace [MAX_RECORDS];
  logic [31:0]  trace_info [9];

  function automatic int record_cycle(int file, int r);
    logic [23:0] value;
    case (file)
      0: value = reset_trace[r][27:4];
      1: value = capture_trace[r][43:20];
      2: value = bus_trace[r][215:192];
      3: value = task_trace[r][199:176];
      default: value = settings_trace[r][163:140];
    endcase
    return (value === '1 || $isunknown(value)) ? -1 : int'(value);
  endfunction

  // A file holds the number of records that info.hex gives, in cycle
  // order, the first at cycle 0 and the last before the trace ends.
  function automatic bit trace_ok(string name, int file, int count, int total);
    if (count < 1 || count > MAX_RECORDS) begin
      fail($sformatf("trace: %s holds %0d records", name, count));
      return 1'b0;
    end
    if (record_cycle(file, 0) != 0) begin
      fail($sformatf("trace: %s does not start at cycle 0", name));
      return 1'b0;
    end
    for (int r = 1; r < count; r++) begin
      if (record_cycle(file, r) <= record_cycle(file, r - 1) || record_cycle(file, r) >= total) begin
        fail($sformatf("trace: %s record %0d is missing or out of order", name, r));
        return 1'b0;
      end
    end
    if (count < MAX_RECORDS && record_cycle(file, count) >= 0) begin
      fail($sformatf("trace: %s holds more than %0d records", name, count));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic replay(string dir);
    int total;
    int count [5];
    int next [5];
    int seen_tasks;
    int seen_captures;
    int first_result;
    int last_result;
    real first_ns;
    real last_ns;
    bit ok;
    logic [17:0]  capture_value;
    logic [191:0] bus_value;
    logic [174:0] task_value;
    logic [139:0] settings_value;

    // All ones marks a word that no file filled
    for (int i = 0; i < 9; i++) begin
      trace_info[i] = '1;
    end
    for (int r = 0; r < MAX_RECORDS; r++) begin
      reset_trace[r] = '1;
      capture_trace[r] = '1;
      bus_trace[r] = '1;
      task_trace[r] = '1;
      settings_trace[r] = '1;
    end
    $readmemh({dir, "/info.hex"}, trace_info);
    $readmemh({dir, "/reset.hex"}, reset_trace);
    $readmemh({dir, "/capture.hex"}, capture_trace);
    $readmemh({dir, "/bus.hex"}, bus_trace);
    $readmemh({dir, "/task.hex"}, task_trace);
    $readmemh({dir, "/settings.hex"}, settings_trace);
    if (trace_info[8] === '1 || $isunknown(trace_info[8])) begin
      $fatal(1, "BENCH FAIL: trace: %s/info.hex is missing or short", dir);
    end
    total = int'(trace_info[0]);
    for (int f = 0; f < 5; f++) begin
      count[f] = int'(trace_info[f + 1]);
      next[f] = 0;
    end

    // Every file whole, with its cycles in order
    ok = trace_ok("reset.hex", 0, count[0], total);
    ok &= trace_ok("capture.hex", 1, count[1], total);
    ok &= trace_ok("bus.hex", 2, count[2], total);
    ok &= trace_ok("task.hex", 3, count[3], total);
    ok &= trace_ok("settings.hex", 4, count[4], total);
    if (!ok) begin
      $fatal(1, "BENCH FAIL: trace: %s is not a whole trace", dir);
    end

    seen_tasks = 0;
    seen_captures = 0;
    first_result = -1;
    last_result = -1;
    first_ns = 0.0;
    last_ns = 0.0;
    capture_value = '0;
    bus_value = '0;
    task_value = '0;
    settings_value = '0;
    for (int c = 0; c < total; c++) begin
      @(negedge clk);
      if (expected.size() > 0 && expected[0].due == now) begin
        if (first_result < 0) begin
          first_result = now;
          first_ns = $realtime;
        end
        last_result = now;
        last_ns = $realtime;
      end
      check_outputs();

      // Records of this cycle
      if (next[0] < count[0] && int'(reset_trace[next[0]][27:4]) == c) begin
        rst_n = reset_trace[next[0]][0];
        next[0]++;
      end
      if (next[1] < count[1] && int'(capture_trace[next[1]][43:20]) == c) begin
        capture_value = capture_trace[next[1]][17:0];
        next[1]++;
      end
      if (next[2] < count[2] && int'(bus_trace[next[2]][215:192]) == c) begin
        bus_value = bus_trace[next[2]][191:0];
        next[2]++;
      end
      if (next[3] < count[3] && int'(task_trace[next[3]][199:176]) == c) begin
        task_value = task_trace[next[3]][174:0];
        next[3]++;
      end
      if (next[4] < count[4] && int'(settings_trace[next[4]][163:140]) == c) begin
        settings_value = settings_trace[next[4]][139:0];
        next[4]++;
      end

      cap_en = capture_value[17:15];
      cap_addr = capture_value[14:0];
      bcast_data = bus_value;
      task_valid = task_value[174];
      task_nb = task_value[173:167];
      task_frac = task_value[166:161];
      task_outside = task_value[160];
      task_hist = task_value[159:0];
      cfg_threshold = settings_value[139:128];
      cfg_blend = settings_value[127:0];

      if (rst_n !== 1'b1) begin
        reset_seen = 1'b1;
        expected.delete();
        last_captures = 0;
        last_task = -100;
      end else begin
        int captured;
        captured = $countones(cap_en);
        if (captured + last_captures > 4) begin
          fail($sformatf("cycle %0d: %0d captures after %0d", now, captured, last_captures));
        end
        for (int b = 0; b < 3; b++) begin
          for (int o = b + 1; o < 3; o++) begin
            if (cap_en[b] && cap_en[o] && cap_addr[5*b +: 5] == cap_addr[5*o +: 5]) begin
              fail($sformatf("cycle %0d: two captures of entry %0d", now, cap_addr[5*b +: 5]));
            end
          end
        end
        for (int b = 0; b < 3; b++) begin
          if (cap_en[b]) begin
            shadow[cap_addr[5*b +: 5]] = bcast_data[64*b +: 64];
          end
        end
        last_captures = captured;
        seen_captures += captured;
        if (task_valid) begin
          task_t t;
          result_t r;
          bit rejected;
          bit by_band;
          if (now - last_task < 4) begin
            fail($sformatf("cycle %0d: tasks %0d cycles apart", now, now - last_task));
          end
          t.nb = task_nb;
          t.hist = task_hist;
          t.frac = task_frac;
          t.outside = task_outside;
          t.threshold = cfg_threshold;
          t.blend = cfg_blend;
          reference(t, r.pixel, r.texel, rejected, by_band);
          r.due = now + LATENCY;
          expected.push_back(r);
          last_task = now;
          tasks++;
          seen_tasks++;
          if (by_band) begin
            band_rejects++;
          end else if (rejected) begin
            threshold_rejects++;
          end else begin
            kept++;
          end
        end
      end
      now++;
    end

    if (next[0] != count[0] || next[1] != count[1] || next[2] != count[2] || next[3] != count[3] || next[4] != count[4]) begin
      fail("trace: records left over at its last cycle");
    end
    if (seen_tasks != int'(trace_info[6]) || seen_captures != int'(trace_info[7])) begin
      fail($sformatf("trace: %0d tasks and %0d captures replayed, %0d and %0d recorded", seen_tasks, seen_captures,
                     trace_info[6], trace_info[7]));
    end
    if (results != int'(trace_info[8])) begin
      fail($sformatf("trace: %0d results within the trace, %0d recorded", results, trace_info[8]));
    end
    $display("replay of %s: %0d cycles, %0d tasks, %0d captures, results from cycle %0d to %0d", dir, total,
             seen_tasks, seen_captures, first_result, last_result);
    $display("FIGURE cycles %0d", total);
    $display("FIGURE workload_from_ns %0.1f", first_ns);
    $display("FIGURE workload_to_ns %0.1f", last_ns);
  endtask

  // Reset, with captures and tasks offered meanwhile that must be ignored
  task automatic reset_tile(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      check_outputs();
      rst_n = 1'b0;
      cap_en = 3'($urandom());
      cap_addr = 15'($urandom());
      bcast_data = {6{32'($urandom())}};
      task_valid = 1'($urandom());
      task_nb = 7'($urandom());
      expected.delete();
      last_captures = 0;
      last_task = -100;
      reset_seen = 1'b1;
      now++;
    end
  endtask

  // Stimulus helpers
  function automatic logic [11:0] random_value();
    case ($urandom_range(0, 7))
      0: return 12'd0;
      1: return 12'd4095;
      2: return 12'($urandom_range(0, 15));
      3: return 12'($urandom_range(4080, 4095));
      default: return 12'($urandom_range(0, 4095));
    endcase
  endfunction

  function automatic logic [35:0] random_colour();
    return {random_value(), random_value(), random_value()};
  endfunction

  function automatic logic [63:0] sample(logic [35:0] colour, logic [3:0] flags);
    return {flags, 24'($urandom()), colour};
  endfunction

  function automatic logic [63:0] random_sample();
    return sample(random_colour(), 4'($urandom()));
  endfunction

  function automatic logic [39:0] texel_of(logic [35:0] colour, logic [3:0] count);
    return {count, colour};
  endfunction

  function automatic logic [159:0] footprint(logic [39:0] t00, logic [39:0] t01, logic [39:0] t10,
                                             logic [39:0] t11, logic [5:0] frac);
    if (frac[2:0] == 3'd0) begin
      t01 = t00;
      t11 = t10;
    end
    if (frac[5:3] == 3'd0) begin
      t10 = t00;
      t11 = t01;
    end
    return {t11, t10, t01, t00};
  endfunction

  function automatic logic [159:0] flat(logic [35:0] colour, logic [3:0] count);
    return {4{texel_of(colour, count)}};
  endfunction

  function automatic logic [127:0] uniform_blend(logic [7:0] w);
    return {16{w}};
  endfunction

  function automatic logic [127:0] random_blend();
    logic [127:0] table_value;
    for (int n = 0; n < 16; n++) begin
      table_value[8*n +: 8] = 8'($urandom());
    end
    return table_value;
  endfunction

  // Reset values of BLEND0 to BLEND3
  function automatic logic [127:0] default_blend();
    return {8'd16, 8'd17, 8'd18, 8'd20, 8'd21, 8'd23, 8'd26, 8'd28,
            8'd32, 8'd37, 8'd43, 8'd51, 8'd64, 8'd85, 8'd128, 8'd255};
  endfunction

  function automatic logic [3:0] random_count();
    case ($urandom_range(0, 3))
      0: return 4'd15;
      1: return 4'd14;
      default: return 4'($urandom());
    endcase
  endfunction

  function automatic logic [11:0] random_threshold();
    case ($urandom_range(0, 5))
      0: return 12'd0;
      1: return 12'd1;
      2: return 12'd4095;
      3: return 12'($urandom_range(0, 64));
      default: return 12'($urandom());
    endcase
  endfunction

  function automatic logic [5:0] random_fraction();
    logic [5:0] frac;
    frac = 6'($urandom());
    case ($urandom_range(0, 5))
      0: frac[2:0] = 3'd0;
      1: frac[5:3] = 3'd0;
      2: frac = 6'd0;
      default: ;
    endcase
    return frac;
  endfunction

  // A colour near the box of the task's nine positions, to bring the
  // threshold compares to their edges
  function automatic logic [35:0] near_box(logic [6:0] nb, logic [11:0] threshold);
    logic [35:0] colour;
    for (int c = 0; c < 3; c++) begin
      int lo;
      int hi;
      int v;
      lo = 4095;
      hi = 0;
      for (int i = -1; i <= 1; i++) begin
        for (int j = -1; j <= 1; j++) begin
          v = channel(shadow[position_entry(nb, i, j)][35:0], c);
          if (v < lo) lo = v;
          if (v > hi) hi = v;
        end
      end
      case ($urandom_range(0, 5))
        0: v = lo - int'(threshold) - $urandom_range(0, 1);
        1: v = hi + int'(threshold) + $urandom_range(0, 1);
        2: v = lo - $urandom_range(0, 1);
        3: v = hi + $urandom_range(0, 1);
        default: v = $urandom_range(lo, hi);
      endcase
      if (v < 0) v = 0;
      if (v > 4095) v = 4095;
      colour[12*c +: 12] = 12'(v);
    end
    return colour;
  endfunction

  function automatic task_t random_task();
    task_t t;
    logic [35:0] base;
    t.nb = 7'($urandom());
    t.frac = random_fraction();
    t.threshold = random_threshold();
    t.outside = $urandom_range(0, 9) == 0;
    t.blend = $urandom_range(0, 3) == 0 ? default_blend() : random_blend();
    if ($urandom_range(0, 1) == 0) begin
      base = near_box(t.nb, t.threshold);
      t.hist = flat(base, random_count());
      if ($urandom_range(0, 1) == 0) begin
        t.hist[79:76] = random_count();
        t.hist[119:116] = random_count();
        t.hist[159:156] = random_count();
      end
    end else begin
      t.hist = footprint(texel_of(random_colour(), random_count()), texel_of(random_colour(), random_count()),
                         texel_of(random_colour(), random_count()), texel_of(random_colour(), random_count()),
                         t.frac);
    end
    return t;
  endfunction

  task automatic arm(task_t t);
    wait_task_slot();
    armed_task = t;
    task_armed = 1'b1;
  endtask

  function automatic bit slot_taken(logic [4:0] entry);
    for (int b = 0; b < 3; b++) begin
      if (slot_valid[b] && slot_entry[b] == entry) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Captures of random entries into the free slots, within the rules
  function automatic void random_captures(int wanted, logic [31:0] avoid, bit middle = 1'b0);
    int room;
    room = 4 - last_captures - $countones(slot_valid);
    for (int b = 0; b < 3; b++) begin
      if (!slot_valid[b] && wanted > 0 && room > 0 && $urandom_range(0, 3) != 0) begin
        logic [4:0] entry;
        entry = 5'($urandom());
        if (!avoid[entry] && !slot_taken(entry)) begin
          slot_valid[b] = 1'b1;
          slot_entry[b] = entry;
          slot_data[b] = middle ? sample({3{12'($urandom_range(1000, 3000))}}, 4'($urandom())) : random_sample();
          wanted--;
          room--;
        end
      end
    end
  endfunction

  function automatic void capture(int bus, logic [4:0] entry, logic [63:0] data);
    slot_valid[bus] = 1'b1;
    slot_entry[bus] = entry;
    slot_data[bus] = data;
  endfunction

  function automatic logic [31:0] entries_of(logic [6:0] nb);
    logic [31:0] mask;
    mask = '0;
    for (int i = -1; i <= 1; i++) begin
      for (int j = -1; j <= 1; j++) begin
        mask[position_entry(nb, i, j)] = 1'b1;
      end
    end
    return mask;
  endfunction

  // Every entry, three captures and one in turn so that the skid works
  task automatic fill(int low_value, int high_value);
    quiet();
    for (int k = 0; k < 32; k++) begin
      logic [35:0] colour;
      for (int c = 0; c < 3; c++) begin
        colour[12*c +: 12] = 12'($urandom_range(low_value, high_value));
      end
      capture((k % 4) == 3 ? 0 : (k % 4), 5'(k), sample(colour, 4'($urandom())));
      if ((k % 4) == 2 || (k % 4) == 3) begin
        step();
      end
    end
    step();
  endtask

  // Clipping patterns: every task_nb, with each position in turn made the
  // only extreme of the box in red and green
  task automatic test_clipping();
    logic [35:0] marked;
    logic [35:0] other;
    logic [63:0] background;
    fill(1000, 3000);
    for (int nb = 0; nb < 128; nb++) begin
      for (int p = 0; p < 9; p++) begin
        task_t t;
        int entry;
        int early;
        entry = position_entry(7'(nb), p % 3 - 1, p / 3 - 1);
        marked = {12'($urandom_range(1000, 3000)), 12'd4095, 12'd0};
        other = {12'($urandom_range(1000, 3000)), 12'd0, 12'd4095};
        background = sample({3{12'($urandom_range(1000, 3000))}}, 4'($urandom()));

        t.nb = 7'(nb);
        t.frac = random_fraction();
        t.hist = flat({12'd2000, 12'd4095, 12'd0}, random_count());
        t.outside = 1'b0;
        t.threshold = 12'd4095;
        t.blend = uniform_blend(8'd0);

        // Marked capture from three cycles before the task to its own cycle
        wait_task_slot();
        early = $urandom_range(0, 3);
        capture(0, 5'(entry), sample(marked, 4'($urandom())));
        if (early > 0) begin
          idle(early);
        end
        arm(t);
        step();

        capture(0, 5'(entry), sample(other, 4'($urandom())));
        step();
        idle(2);

        t.outside = 1'b1;
        arm(t);
        step();
        capture(0, 5'(entry), background);
        step();
      end
    end
  endtask

  // Captures of one entry that a task reads, from three cycles before the
  // task to two after it, on every bus and through the skid
  task automatic test_bypass(int rounds);
    for (int round = 0; round < rounds; round++) begin
      task_t t;
      int p;
      int entry;
      logic [31:0] reads;
      bit [5:0] hits;
      int bus [6];

      t.nb = 7'($urandom());
      t.frac = random_fraction();
      t.hist = flat({12'd2000, 12'd4095, 12'd0}, random_count());
      t.threshold = 12'd4095;
      t.blend = uniform_blend(8'd0);
      p = $urandom_range(0, 8);
      t.outside = p == 4 && $urandom_range(0, 1) == 1;
      entry = position_entry(t.nb, p % 3 - 1, p / 3 - 1);
      reads = entries_of(t.nb);
      hits = 6'($urandom());

      wait_task_slot();
      idle(1);
      for (int offset = 0; offset < 6; offset++) begin
        bus[offset] = $urandom_range(0, 2);
        if (hits[offset]) begin
          if (4 - last_captures >= 3 && $urandom_range(0, 1) == 0) begin
            capture(bus[offset], 5'(entry), sample({12'($urandom()), 12'($urandom_range(3000, 4095)),
                                                    12'($urandom_range(0, 1000))}, 4'($urandom())));
            random_captures(2, 32'd1 << entry, 1'b1);
            if ($countones(slot_valid) == 3 && bus[offset] == 2) begin
              skid_reads++;
            end
          end else if (4 - last_captures >= 1) begin
            capture(bus[offset], 5'(entry), sample({12'($urandom()), 12'($urandom_range(3000, 4095)),
                                                    12'($urandom_range(0, 1000))}, 4'($urandom())));
          end
          if (slot_valid[bus[offset]]) begin
            bypass_cases[offset][bus[offset]]++;
          end
        end else begin
          random_captures(3, reads, 1'b1);
        end
        if (offset == 3) begin
          armed_task = t;
          task_armed = 1'b1;
        end
        step();
      end
      capture(0, 5'(entry), sample({3{12'($urandom_range(1000, 3000))}}, 4'($urandom())));
      idle(4);
    end
  endtask

  // Values of the sweep: the marked one is alone at the top of the box in
  // green and at the bottom in red, so that it shows in the result.
  function automatic logic [63:0] plain_sample();
    return sample({3{12'($urandom_range(1000, 3000))}}, 4'($urandom()));
  endfunction

  function automatic logic [63:0] marked_sample();
    return sample({12'($urandom()), 12'($urandom_range(3001, 4095)), 12'($urandom_range(0, 999))}, 4'($urandom()));
  endfunction

  function automatic void plain_capture(int bus, int entry);
    logic [4:0] other;
    do begin
      other = 5'($urandom());
    end while (int'(other) == entry || slot_taken(other));
    capture(bus, other, plain_sample());
  endfunction

  // One sweep round. An older value of the entry is captured first on
  // another bus, and stays in that bus register, which the bypass must not
  // take once the entry has been written since. The marked capture comes
  // at the offset from the task: alone (write port A), beside one other bus
  // (port B unless on bus 0), with both other buses (bus 2 through the
  // skid), or in the cycle after three others (port B beside the skid).
  task automatic bypass_round(int i, int j, int clip, int offset, int bus, int pattern, int column, int half);
    task_t t;
    logic [6:0] nb;
    int shown;
    int entry;

    nb = 7'($urandom());
    nb[0] = 1'(half);
    if (i == -1) begin
      nb[3] = clip[0];
    end
    if (i == 1) begin
      nb[4] = clip[0];
    end
    if (j == -1) begin
      nb[5] = clip[1];
    end
    if (j == 1) begin
      nb[6] = clip[1];
    end
    shown = clip[0] ? 0 : i;
    nb[2:1] = 2'((column - shown + 4) % 4);
    entry = position_entry(nb, i, j);
    if (entry % 4 != column || entry / 16 != half) begin
      $fatal(1, "bench: position (%0d, %0d) of task %b in entry %0d", i, j, nb, entry);
    end

    t.nb = nb;
    t.frac = random_fraction();
    t.hist = flat({12'd2000, 12'd4095, 12'd0}, random_count());
    t.outside = 1'b0;
    t.threshold = 12'd4095;
    t.blend = uniform_blend(8'd0);

    wait_task_slot();
    capture((bus + 1 + half) % 3, 5'(entry), plain_sample());
    step();
    idle(1);

    for (int cycle = -3; cycle <= 3; cycle++) begin
      if (pattern == 3 && cycle == offset - 1) begin
        for (int b = 0; b < 3; b++) begin
          plain_capture(b, entry);
        end
      end
      if (cycle == offset) begin
        capture(bus, 5'(entry), marked_sample());
        if (pattern == 1) begin
          plain_capture(bus == 0 ? 1 : 0, entry);
        end
        if (pattern == 2) begin
          for (int b = 0; b < 3; b++) begin
            if (b != bus) begin
              plain_capture(b, entry);
            end
          end
        end
      end
      if (cycle == 3) begin
        capture(bus, 5'(entry), plain_sample());
      end
      if (cycle == 0) begin
        armed_task = t;
        task_armed = 1'b1;
      end
      step();
    end
    sweep_rounds++;
  endtask

  // Every position, so every read port of both batches, in each column and
  // row that it can select, with the entry captured from two cycles before
  // the task to one after it, on each bus and each write path
  task automatic test_bypass_sweep();
    fill(1000, 3000);
    for (int position = 0; position < 9; position++) begin
      int i;
      int j;
      i = position % 3 - 1;
      j = position / 3 - 1;
      for (int clip = 0; clip < 4; clip++) begin
        if ((clip[0] && i == 0) || (clip[1] && j == 0)) begin
          continue;
        end
        for (int offset = -2; offset <= 1; offset++) begin
          for (int bus = 0; bus < 3; bus++) begin
            for (int pattern = 0; pattern < 4; pattern++) begin
              for (int column = 0; column < 4; column++) begin
                for (int half = 0; half < 2; half++) begin
                  bypass_round(i, j, clip, offset, bus, pattern, column, half);
                end
              end
            end
          end
        end
      end
    end
  endtask

  // Threshold edges on flat texels, so that H is exactly the texel colour
  task automatic test_rejection();
    int edges [3];
    edges = '{0, 1, 100};
    for (int half = 0; half < 2; half++) begin
      for (int c = 0; c < 3; c++) begin
        for (int k = 0; k < 6; k++) begin
          for (int shift = -1; shift <= 1; shift++) begin
            for (int side = 0; side < 2; side++) begin
              task_t t;
              int lo;
              int hi;
              int threshold;
              int v;
              logic [35:0] box_low;
              logic [35:0] box_high;
              logic [35:0] h;
              case (k)
                0, 1, 2: begin
                  lo = 1000;
                  hi = 3000;
                  threshold = edges[k];
                end
                3: begin
                  lo = 10;
                  hi = 4085;
                  threshold = 20;
                end
                4: begin
                  lo = 0;
                  hi = 4095;
                  threshold = 0;
                end
                default: begin
                  lo = 2000;
                  hi = 2000;
                  threshold = 4095;
                end
              endcase
              box_low = {3{12'(lo)}};
              box_high = {3{12'(hi)}};
              // The box: every entry of the half at lo, the centre at hi
              t.nb = {4'b0000, 2'($urandom()), 1'(half)};
              quiet();
              for (int e = 0; e < 16; e++) begin
                capture(e % 3, 5'(16 * half + e), sample(box_low, 4'($urandom())));
                if (e % 3 == 2) begin
                  step();
                  step();
                end
              end
              step();
              step();
              capture(0, 5'(position_entry(t.nb, 0, 0)), sample(box_high, 4'($urandom())));
              step();
              v = side == 0 ? lo - threshold + shift : hi + threshold + shift;
              if (v < 0) v = 0;
              if (v > 4095) v = 4095;
              h = {3{12'((lo + hi) / 2)}};
              h[12*c +: 12] = 12'(v);
              t.hist = flat(h, random_count());
              t.frac = random_fraction();
              t.outside = 1'b0;
              t.threshold = 12'(threshold);
              t.blend = random_blend();
              arm(t);
              step();
              t.outside = 1'b1;
              arm(t);
              step();
            end
          end
        end
      end
    end
  endtask

  // Blend corners: estimate, box and history chosen for the step E - Hc
  task automatic test_rounding();
    int steps [15];
    int weights [8];
    steps = '{0, 1, -1, 2, -2, 127, -127, 128, -128, 129, -129, 4095, -4095, 1000, -1000};
    weights = '{0, 1, 2, 127, 128, 129, 254, 255};
    for (int s = 0; s < 15; s++) begin
      for (int w = 0; w < 8; w++) begin
        task_t t;
        int e;
        int hc;
        logic [35:0] colour_e;
        logic [35:0] colour_h;
        hc = steps[s] >= 0 ? $urandom_range(0, 4095 - steps[s]) : $urandom_range(-steps[s], 4095);
        if (steps[s] == 4095) hc = 0;
        if (steps[s] == -4095) hc = 4095;
        if (steps[s] == 1000) hc = 1000;
        e = hc + steps[s];
        colour_e = {3{12'(e)}};
        colour_h = {3{12'(hc)}};
        // Every entry of half 0 at Hc and the centre at E, so that the box
        // runs from one to the other and H = Hc
        t.nb = {4'b0000, 2'($urandom()), 1'b0};
        quiet();
        for (int k = 0; k < 16; k++) begin
          capture(k % 3, 5'(k), sample(colour_h, 4'($urandom())));
          if (k % 3 == 2) begin
            step();
            step();
          end
        end
        step();
        step();
        capture(1, 5'(position_entry(t.nb, 0, 0)), sample(colour_e, 4'($urandom())));
        t.hist = flat(colour_h, 4'($urandom()));
        t.frac = random_fraction();
        t.outside = 1'b0;
        t.threshold = 12'd0;
        t.blend = uniform_blend(8'(weights[w]));
        if (steps[s] == 1000 && w == 4) begin
          t.hist = flat(colour_h, 4'd1);
          t.blend = default_blend();
        end
        arm(t);
        step();
        if (steps[s] == 1000 && w == 4) begin
          logic [39:0] pixel;
          logic [39:0] texel;
          bit rejected;
          bit by_band;
          reference(t, pixel, texel, rejected, by_band);
          if (pixel[11:0] != 12'd1500) begin
            fail($sformatf("reference gives %0d for the example of the specification", pixel[11:0]));
          end
        end
      end
    end
  endtask

  // Bilinear weights: every fraction pair, with a box that never clamps
  // and a zero weight, so that the output is H itself
  task automatic test_fractions();
    quiet();
    for (int k = 0; k < 32; k++) begin
      capture(k % 3, 5'(k), sample(36'd0, 4'($urandom())));
      if (k % 3 == 2) begin
        step();
        step();
      end
    end
    step();
    step();
    for (int half = 0; half < 2; half++) begin
      for (int column = 0; column < 4; column++) begin
        capture(0, 5'(16 * half + 4 + column), sample({3{12'd4095}}, 4'($urandom())));
        step();
        step();
      end
    end
    for (int frac = 0; frac < 64; frac++) begin
      for (int r = 0; r < 4; r++) begin
        task_t t;
        t.nb = {2'($urandom()), 1'b0, 4'($urandom())};
        t.frac = 6'(frac);
        t.hist = footprint(texel_of(random_colour(), random_count()), texel_of(random_colour(), random_count()),
                           texel_of(random_colour(), random_count()), texel_of(random_colour(), random_count()),
                           t.frac);
        t.outside = 1'b0;
        t.threshold = 12'd4095;
        t.blend = r == 0 ? uniform_blend(8'd0) : random_blend();
        arm(t);
        step();
      end
    end
  endtask

  // Nearest-texel count across the fraction edges, counts 0, 14 and 15
  task automatic test_count();
    int counts [4];
    counts = '{0, 14, 15, 7};
    for (int frac = 0; frac < 64; frac++) begin
      for (int r = 0; r < 4; r++) begin
        task_t t;
        logic [3:0] texel_count [4];
        for (int k = 0; k < 4; k++) begin
          texel_count[k] = 4'(counts[(k + r) % 4]);
        end
        t.nb = 7'($urandom());
        t.frac = 6'(frac);
        t.hist = {texel_of(random_colour(), texel_count[3]), texel_of(random_colour(), texel_count[2]),
                  texel_of(random_colour(), texel_count[1]), texel_of(random_colour(), texel_count[0])};
        t.outside = r == 3;
        t.threshold = 12'd4095;
        t.blend = random_blend();
        arm(t);
        step();
      end
    end
  endtask

  // Random traffic: captures in every pattern that the rules allow, tasks at
  // the highest rate or with random gaps
  task automatic test_random(int cycles, int task_percent);
    for (int i = 0; i < cycles; i++) begin
      random_captures($urandom_range(0, 3), '0);
      if (now - last_task >= 4 && $urandom_range(0, 99) < task_percent) begin
        armed_task = random_task();
        task_armed = 1'b1;
      end
      step();
    end
  endtask

  // Reset in the middle of traffic, with a task and captures in the first
  // cycle after it
  task automatic test_reset(int length);
    test_random(40, 100);
    idle(1);
    reset_tile(length);
    armed_task = random_task();
    task_armed = 1'b1;
    random_captures(3, '0);
    step();
    test_random(40, 100);
  endtask

  initial begin
    int seed;
    string test;
    string dir;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "unit";
    end
    for (int k = 0; k < 32; k++) begin
      shadow[k] = 'x;
    end
    for (int offset = 0; offset < 6; offset++) begin
      for (int b = 0; b < 3; b++) begin
        bypass_cases[offset][b] = 0;
      end
    end
    cap_addr = 'x;
    bcast_data = 'x;

    // Replay of the top-level workload run, or the unit tests
    if (test == "workload") begin
      dir = "tests/cases/tile_workload";
      void'($value$plusargs("case_dir=%s", dir));
      replay(dir);
      idle(LATENCY + 2);
      $display("tasks %0d, results %0d, kept %0d, rejected by band %0d and by threshold %0d",
               tasks, results, kept, band_rejects, threshold_rejects);
    end else if (test == "unit") begin
      reset_tile(3);
      fill(0, 4095);
      test_random(2000, 100);
      test_clipping();
      test_bypass(1500);
      test_bypass_sweep();
      test_rejection();
      test_rounding();
      test_fractions();
      test_count();
      fill(0, 4095);
      test_random(3000, 60);
      test_reset(1);
      test_reset(8);
      test_random(2000, 100);
      idle(LATENCY + 2);

      for (int offset = 0; offset < 6; offset++) begin
        for (int b = 0; b < 3; b++) begin
          if (bypass_cases[offset][b] == 0) begin
            fail($sformatf("no capture at offset %0d on bus %0d", offset - 3, b));
          end
        end
      end
      if (skid_reads == 0 || band_rejects == 0 || threshold_rejects == 0 || kept == 0 || full_counts == 0) begin
        fail("a case went unexercised");
      end
      $display("tasks %0d, results %0d, kept %0d, rejected by band %0d and by threshold %0d, count 15 %0d, skid captures %0d",
               tasks, results, kept, band_rejects, threshold_rejects, full_counts, skid_reads);
      $display("bypass sweep rounds %0d, cycles %0d", sweep_rounds, now);
    end else begin
      $fatal(1, "BENCH FAIL: unknown test '%s'", test);
    end

    if (expected.size() != 0 || results == 0) begin
      fail($sformatf("%0d results outstanding, %0d checked", expected.size(), results));
    end
    if (errors != 0) begin
      $display("BENCH FAIL: %0d mismatches", errors);
      $fatal(1, "%0d mismatches", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
