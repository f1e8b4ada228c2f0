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
  logic [8:0]   task_nb;
  logic [159:0] task_hist;
  logic [5:0]   task_frac;
  logic [4:0]   task_row;
  logic [3:0]   task_clamp;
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
    .task_row(task_row),
    .task_clamp(task_clamp),
    .cfg_threshold(cfg_threshold),
    .cfg_blend(cfg_blend),
    .res_valid(res_valid),
    .res_pixel(res_pixel),
    .res_texel(res_texel)
  );

  localparam int LATENCY = 9;
  localparam int CYCLE_LIMIT = 600000;
  localparam int ERROR_LIMIT = 20;

  // Band test of a task: from the centre's motion, or forced by clamp flags
  localparam int BAND_FREE = 0;
  localparam int BAND_OUT = 1;
  localparam int BAND_IN = 2;

  // A task whose geometry is placed gives its column, width, band, band
  // count and row; otherwise they are chosen when the task is driven. With
  // free_fraction its fractions are then made those of the centre's motion.
  typedef struct {
    logic [8:0]   nb;
    logic [159:0] hist;
    logic [5:0]   frac;
    int           band;
    bit           free_fraction;
    bit           placed;
    int           column;
    int           width;
    int           band_index;
    int           bands;
    int           row;
    logic [11:0]  threshold;
    logic [127:0] blend;
  } task_t;

  typedef struct {
    bit clamped;
    bit passes;
    bit in_band;
  } axis_t;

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
  int          centre_reads [32];
  int          band_kinds [2][2][2];
  int          band_bounds [8];
  int          edge_pixels = 0;

  // Stimulus of the coming cycle
  logic [2:0]  slot_valid = '0;
  logic [4:0]  slot_entry [3];
  logic [63:0] slot_data [3];
  bit          task_armed = 1'b0;
  task_t       armed_task;

  // Reference
  // Entry of position (i, j) of a task: half in nb[0], base in nb[4:1],
  // clipped left, right, top and bottom in nb[5] to nb[8]
  function automatic int position_entry(logic [8:0] nb, int i, int j);
    int column;
    int row;
    column = i + 1;
    row = j + 1;
    if ((i == -1 && nb[5]) || (i == 1 && nb[6])) begin
      column = 1;
    end
    if ((j == -1 && nb[7]) || (j == 1 && nb[8])) begin
      row = 1;
    end
    return 16 * int'(nb[0]) + (int'(nb[4:1]) + 3 * column + row) % 16;
  endfunction

  function automatic int channel(logic [35:0] colour, int c);
    return int'(colour[12*c +: 12]);
  endfunction

  function automatic void reference(task_t t, bit outside, output logic [39:0] pixel, output logic [39:0] texel,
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
    rejected = outside;
    by_band = outside;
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

  // Band test by the definition: fx and fy of the clamped history position
  function automatic int floor8(int v);
    return v >= 0 ? v / 8 : -((7 - v) / 8);
  endfunction

  function automatic bit inside_x_definition(int x, int width, int mx);
    int hx;
    int fx;
    int ax;
    hx = 8 * x - mx;
    if (hx < 0) hx = 0;
    if (hx > 8 * (width - 1)) hx = 8 * (width - 1);
    fx = hx / 8;
    ax = hx % 8;
    return x - 8 <= fx && fx + int'(ax != 0) <= x + 6;
  endfunction

  function automatic bit inside_y_definition(int band_index, int bands, int row, int my);
    int hy;
    int fy;
    int ay;
    hy = 8 * (24 * band_index + row) - my;
    if (hy < 0) hy = 0;
    if (hy > 8 * (24 * bands - 1)) hy = 8 * (24 * bands - 1);
    fy = hy / 8 - 24 * band_index;
    ay = hy % 8;
    return -2 <= fy && fy + int'(ay != 0) <= 25;
  endfunction

  // Clamp flags as reprojection makes them, and the definition's verdict
  function automatic axis_t axis_x(int x, int width, int mx);
    axis_t a;
    int hx;
    hx = 8 * x - mx;
    a.clamped = hx < 0 || hx > 8 * (width - 1);
    a.passes = hx < 0 ? x <= 8 : x >= width - 7;
    a.in_band = inside_x_definition(x, width, mx);
    return a;
  endfunction

  function automatic axis_t axis_y(int band_index, int bands, int row, int my);
    axis_t a;
    int hy;
    hy = 8 * (24 * band_index + row) - my;
    a.clamped = hy < 0 || hy > 8 * (24 * bands - 1);
    a.passes = hy < 0 ? band_index == 0 : band_index == bands - 1;
    a.in_band = inside_y_definition(band_index, bands, row, my);
    return a;
  endfunction

  // A clamped axis whose motion cannot clamp: only the flag counts
  function automatic axis_t forced_axis(bit passes);
    axis_t a;
    a.clamped = 1'b1;
    a.passes = passes;
    a.in_band = passes;
    return a;
  endfunction

  // Attempts at a geometry before a forced flag. A variable rather than a
  // constant, so that the simulator does not unroll the search into every
  // call of step().
  int          geometry_attempts = 64;

  function automatic int random_width();
    case ($urandom_range(0, 3))
      0: return 32;
      1: return 3840;
      default: return 4 * $urandom_range(8, 960);
    endcase
  endfunction

  function automatic int clip(int v, int low, int high);
    return v < low ? low : (v > high ? high : v);
  endfunction

  // A column near a frame edge or the motion's reach, clamped or not as
  // wanted (0 either, 1 not clamped, 2 clamped)
  function automatic bit choose_x(int mx, int want, output int x, output int width, output axis_t a);
    for (int attempt = 0; attempt < geometry_attempts; attempt++) begin
      width = random_width();
      case ($urandom_range(0, 3))
        0: x = $urandom_range(0, 9);
        1: x = width - 1 - $urandom_range(0, 9);
        2: x = mx >= 0 ? mx / 8 - 1 + $urandom_range(0, 2) : width - 1 + floor8(mx) + $urandom_range(0, 2);
        default: x = $urandom_range(0, width - 1);
      endcase
      x = clip(x, 0, width - 1);
      a = axis_x(x, width, mx);
      if (want == 0 || (want == 2) == a.clamped) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A band and row near the band edges or the motion's reach
  function automatic bit choose_y(int my, int want, output int band_index, output int bands, output int row,
                                  output axis_t a);
    for (int attempt = 0; attempt < geometry_attempts; attempt++) begin
      case ($urandom_range(0, 3))
        0: bands = 1;
        1: bands = 160;
        default: bands = $urandom_range(2, 160);
      endcase
      case ($urandom_range(0, 4))
        0: band_index = 0;
        1: band_index = 1;
        2: band_index = bands - 1;
        3: band_index = bands - 2;
        default: band_index = $urandom_range(0, bands - 1);
      endcase
      band_index = clip(band_index, 0, bands - 1);
      case ($urandom_range(0, 4))
        0: row = -floor8(-my) - 2 - $urandom_range(0, 1);
        1: row = floor8(my) + 25 + $urandom_range(0, 1);
        2: row = $urandom_range(0, 1) == 0 ? 0 : 23;
        default: row = $urandom_range(0, 23);
      endcase
      row = clip(row, 0, 23);
      a = axis_y(band_index, bands, row, my);
      if (want == 0 || (want == 2) == a.clamped) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [2:0] fraction_of(int m);
    return 3'(-m);
  endfunction

  // Clamp flags, row and verdict of a task, from the centre's motion in the
  // cycle that drives it. A fraction that the motion does not give can
  // only come with a clamped axis, where the tile does not compare it.
  function automatic void band_setup(inout task_t t, output logic [4:0] row, output logic [3:0] clamp,
                                     output bit outside);
    logic [63:0] centre;
    int          mx;
    int          my;
    int          x;
    int          width;
    int          band_index;
    int          bands;
    int          y;
    axis_t       ax;
    axis_t       ay;
    centre = shadow[position_entry(t.nb, 0, 0)];
    mx = int'($signed(centre[47:36]));
    my = int'($signed(centre[59:48]));
    y = $urandom_range(0, 23);
    if (t.placed) begin
      ax = axis_x(t.column, t.width, mx);
      ay = axis_y(t.band_index, t.bands, t.row, my);
      y = t.row;
    end else if (t.band == BAND_IN) begin
      ax = forced_axis(1'b1);
      ay = forced_axis(1'b1);
    end else begin
      if (t.band == BAND_OUT) begin
        ax = forced_axis(1'b0);
      end else if (!choose_x(mx, t.free_fraction || t.frac[2:0] == fraction_of(mx) ? 0 : 2, x, width, ax)) begin
        ax = forced_axis(1'($urandom()));
      end
      if (!choose_y(my, t.free_fraction || t.frac[5:3] == fraction_of(my) ? 0 : 2, band_index, bands, y, ay)) begin
        ay = forced_axis(1'($urandom()));
      end
    end
    if (t.free_fraction) begin
      t.frac[2:0] = ax.clamped ? 3'd0 : fraction_of(mx);
      t.frac[5:3] = ay.clamped ? 3'd0 : fraction_of(my);
      t.hist = footprint(t.hist[39:0], t.hist[79:40], t.hist[119:80], t.hist[159:120], t.frac);
    end
    row = 5'(y);
    clamp = {ay.passes, ay.clamped, ax.passes, ax.clamped};
    outside = !(ax.in_band && ay.in_band);

    band_kinds[0][ax.clamped][ax.in_band]++;
    band_kinds[1][ay.clamped][ay.in_band]++;
    if (!ax.clamped) begin
      band_bounds[0] += int'(mx == -49);
      band_bounds[1] += int'(mx == -48);
      band_bounds[2] += int'(mx == 64);
      band_bounds[3] += int'(mx == 65);
    end
    if (!ay.clamped) begin
      band_bounds[4] += int'(my == 8 * (y - 25) - 1);
      band_bounds[5] += int'(my == 8 * (y - 25));
      band_bounds[6] += int'(my == 8 * (y + 2));
      band_bounds[7] += int'(my == 8 * (y + 2) + 1);
    end
    centre_reads[position_entry(t.nb, 0, 0)]++;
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
    task_row = 'x;
    task_clamp = 'x;
    cfg_threshold = 'x;
    cfg_blend = 'x;
    if (task_armed) begin
      result_t r;
      bit rejected;
      bit by_band;
      bit outside;
      if (now - last_task < 4) begin
        $fatal(1, "bench: tasks %0d cycles apart", now - last_task);
      end
      band_setup(armed_task, task_row, task_clamp, outside);
      task_nb = armed_task.nb;
      task_hist = armed_task.hist;
      task_frac = armed_task.frac;
      cfg_threshold = armed_task.threshold;
      cfg_blend = armed_task.blend;
      reference(armed_task, outside, r.pixel, r.texel, rejected, by_band);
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
  logic [211:0] task_trace [MAX_RECORDS];
  logic [163:0] settings_trace [MAX_RECORDS];
  logic [31:0]  trace_info [9];

  function automatic int record_cycle(int file, int r);
    logic [23:0] value;
    case (file)
      0: value = reset_trace[r][27:4];
      1: value = capture_trace[r][43:20];
      2: value = bus_trace[r][215:192];
      3: value = task_trace[r][211:188];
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

  // Band verdict of a recorded task by the tile's rule, from its row,
  // clamp flags and the centre in the shadow. The recorder does not know
  // the geometry, so the rule stands in for the definition here, which
  // band_test.py holds equal to it. On an axis that is not clamped the
  // recorded fraction must be that of the centre's motion.
  function automatic bit replay_outside(task_t t, logic [4:0] row, logic [3:0] clamp);
    logic [63:0] centre;
    int          mx;
    int          my;
    bit          inside_x;
    bit          inside_y;
    centre = shadow[position_entry(t.nb, 0, 0)];
    if ($isunknown(centre[59:36]) || $isunknown(row) || $isunknown(clamp)) begin
      fail($sformatf("cycle %0d: task with an unknown centre motion, row or clamp flag", now));
      return 1'b1;
    end
    mx = int'($signed(centre[47:36]));
    my = int'($signed(centre[59:48]));
    if (int'(row) > 23) begin
      fail($sformatf("cycle %0d: task in row %0d of a band", now, row));
    end
    inside_x = clamp[0] ? clamp[1] : (mx >= -48 && mx <= 64);
    inside_y = clamp[2] ? clamp[3] : (my >= 8 * (int'(row) - 25) && my <= 8 * (int'(row) + 2));
    if (!clamp[0] && t.frac[2:0] != fraction_of(mx)) begin
      fail($sformatf("cycle %0d: x fraction %0d, motion %0d", now, t.frac[2:0], mx));
    end
    if (!clamp[2] && t.frac[5:3] != fraction_of(my)) begin
      fail($sformatf("cycle %0d: y fraction %0d, motion %0d", now, t.frac[5:3], my));
    end
    band_kinds[0][clamp[0]][inside_x]++;
    band_kinds[1][clamp[2]][inside_y]++;
    centre_reads[position_entry(t.nb, 0, 0)]++;
    return !(inside_x && inside_y);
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
    logic [184:0] task_value;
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
      if (next[3] < count[3] && int'(task_trace[next[3]][211:188]) == c) begin
        task_value = task_trace[next[3]][184:0];
        next[3]++;
      end
      if (next[4] < count[4] && int'(settings_trace[next[4]][163:140]) == c) begin
        settings_value = settings_trace[next[4]][139:0];
        next[4]++;
      end

      cap_en = capture_value[17:15];
      cap_addr = capture_value[14:0];
      bcast_data = bus_value;
      task_valid = task_value[184];
      task_nb = task_value[183:175];
      task_frac = task_value[174:169];
      task_row = task_value[168:164];
      task_clamp = task_value[163:160];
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
          t.threshold = cfg_threshold;
          t.blend = cfg_blend;
          reference(t, replay_outside(t, task_row, task_clamp), r.pixel, r.texel, rejected, by_band);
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
      task_nb = 9'($urandom());
      task_row = 5'($urandom());
      task_clamp = 4'($urandom());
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

  // Motion near the band test's bounds: x at -48 and 64, y at 8 (y + 2)
  // and -8 (25 - y) of some row y
  function automatic logic [11:0] random_motion(bit vertical);
    int row;
    row = $urandom_range(0, 23);
    case ($urandom_range(0, 3))
      0: return vertical ? 12'(8 * (row + 2) + $urandom_range(0, 2) - 1) : 12'(64 + $urandom_range(0, 2) - 1);
      1: return vertical ? 12'(8 * (row - 25) + $urandom_range(0, 2) - 1) : 12'(-48 + $urandom_range(0, 2) - 1);
      2: return 12'($urandom_range(0, 400) - 200);
      default: return 12'($urandom());
    endcase
  endfunction

  function automatic logic [63:0] sample(logic [35:0] colour, logic [3:0] flags);
    return {flags, random_motion(1'b1), random_motion(1'b0), colour};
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
  function automatic logic [35:0] near_box(logic [8:0] nb, logic [11:0] threshold);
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
    t.nb = 9'($urandom());
    t.frac = random_fraction();
    t.threshold = random_threshold();
    t.band = $urandom_range(0, 9) == 0 ? BAND_OUT : BAND_FREE;
    t.free_fraction = $urandom_range(0, 3) != 0;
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

  function automatic logic [31:0] entries_of(logic [8:0] nb);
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
    for (int nb = 0; nb < 512; nb++) begin
      for (int p = 0; p < 9; p++) begin
        task_t t;
        int entry;
        int early;
        entry = position_entry(9'(nb), p % 3 - 1, p / 3 - 1);
        marked = {12'($urandom_range(1000, 3000)), 12'd4095, 12'd0};
        other = {12'($urandom_range(1000, 3000)), 12'd0, 12'd4095};
        background = sample({3{12'($urandom_range(1000, 3000))}}, 4'($urandom()));

        t.nb = 9'(nb);
        t.frac = random_fraction();
        t.hist = flat({12'd2000, 12'd4095, 12'd0}, random_count());
        t.band = BAND_IN;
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

        t.band = BAND_OUT;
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

      t.nb = 9'($urandom());
      t.frac = random_fraction();
      t.hist = flat({12'd2000, 12'd4095, 12'd0}, random_count());
      t.threshold = 12'd4095;
      t.blend = uniform_blend(8'd0);
      p = $urandom_range(0, 8);
      t.band = p == 4 ? BAND_FREE : BAND_IN;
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
  task automatic bypass_round(int i, int j, int clip, int offset, int bus, int pattern, int column, int half,
                              int row = -1);
    task_t t;
    logic [8:0] nb;
    int target;
    int entry;

    nb = 9'($urandom());
    nb[0] = 1'(half);
    if (i == -1) begin
      nb[5] = clip[0];
    end
    if (i == 1) begin
      nb[6] = clip[0];
    end
    if (j == -1) begin
      nb[7] = clip[1];
    end
    if (j == 1) begin
      nb[8] = clip[1];
    end
    target = 4 * (row < 0 ? $urandom_range(0, 3) : row) + column;
    nb[4:1] = 4'd0;
    nb[4:1] = 4'((target - position_entry(nb, i, j) % 16 + 16) % 16);
    entry = position_entry(nb, i, j);
    if (entry != 16 * half + target) begin
      $fatal(1, "bench: position (%0d, %0d) of task %b in entry %0d", i, j, nb, entry);
    end

    t.nb = nb;
    t.frac = random_fraction();
    t.hist = flat({12'd2000, 12'd4095, 12'd0}, random_count());
    t.band = i == 0 && j == 0 ? BAND_FREE : BAND_IN;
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

  // Every position in every entry of both halves, so that each read port
  // selects each of the 32 entries through the bypass and from storage
  task automatic test_bypass_entries();
    fill(1000, 3000);
    for (int position = 0; position < 9; position++) begin
      for (int entry = 0; entry < 32; entry++) begin
        int clip;
        clip = $urandom_range(0, 3);
        if (position % 3 == 1) begin
          clip[0] = 1'b0;
        end
        if (position / 3 == 1) begin
          clip[1] = 1'b0;
        end
        bypass_round(position % 3 - 1, position / 3 - 1, clip, $urandom_range(0, 3) - 2, $urandom_range(0, 2),
                     $urandom_range(0, 3), entry % 4, entry / 16, (entry % 16) / 4);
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
              t.nb = {4'b0000, 4'($urandom()), 1'(half)};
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
              t.band = BAND_IN;
              t.threshold = 12'(threshold);
              t.blend = random_blend();
              arm(t);
              step();
              t.band = BAND_OUT;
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
        t.nb = {4'b0000, 4'($urandom()), 1'b0};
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
        t.band = BAND_IN;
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
          reference(t, 1'b0, pixel, texel, rejected, by_band);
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
    for (int frac = 0; frac < 64; frac++) begin
      for (int r = 0; r < 4; r++) begin
        task_t t;
        logic [4:0] centre;
        t.nb = {2'($urandom()), 1'b0, 1'($urandom()), 4'($urandom()), 1'($urandom())};
        centre = 5'(position_entry(t.nb, 0, 0));
        t.frac = 6'(frac);
        t.hist = footprint(texel_of(random_colour(), random_count()), texel_of(random_colour(), random_count()),
                           texel_of(random_colour(), random_count()), texel_of(random_colour(), random_count()),
                           t.frac);
        t.band = BAND_IN;
        t.threshold = 12'd4095;
        t.blend = r == 0 ? uniform_blend(8'd0) : random_blend();
        wait_task_slot();
        quiet();
        capture(0, centre, sample({3{12'd4095}}, 4'($urandom())));
        step();
        arm(t);
        step();
        capture(0, centre, sample(36'd0, 4'($urandom())));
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
        t.nb = 9'($urandom());
        t.frac = 6'(frac);
        t.hist = {texel_of(random_colour(), texel_count[3]), texel_of(random_colour(), texel_count[2]),
                  texel_of(random_colour(), texel_count[1]), texel_of(random_colour(), texel_count[0])};
        t.band = r == 3 ? BAND_OUT : BAND_IN;
        t.threshold = 12'd4095;
        t.blend = random_blend();
        arm(t);
        step();
      end
    end
  endtask

  // One band-test task on a placed geometry, with the centre captured
  // just before it
  task automatic band_task(int mx, int my, int column, int width, int band_index, int bands, int row);
    task_t t;
    axis_t ax;
    axis_t ay;
    t.nb = 9'($urandom());
    t.placed = 1'b1;
    t.column = column;
    t.width = width;
    t.band_index = band_index;
    t.bands = bands;
    t.row = row;
    ax = axis_x(column, width, mx);
    ay = axis_y(band_index, bands, row, my);
    t.frac = {ay.clamped ? 3'd0 : fraction_of(my), ax.clamped ? 3'd0 : fraction_of(mx)};
    t.hist = flat(random_colour(), random_count());
    t.threshold = 12'd4095;
    t.blend = random_blend();
    wait_task_slot();
    quiet();
    capture($urandom_range(0, 2), 5'(position_entry(t.nb, 0, 0)), {4'($urandom()), 12'(my), 12'(mx), random_colour()});
    step();
    arm(t);
    step();
  endtask

  // Seven pixels at the frame and band edges, with their verdicts from
  // tests/unit/tile/band_test.py: a clamped axis is decided by its
  // position, not by the motion
  task automatic test_band_edge_pixels();
    int  x_cases [4][3];
    int  y_cases [3][4];
    bit  x_inside [4];
    bit  y_inside [3];
    x_cases = '{'{8, 3840, 73}, '{9, 3840, 73}, '{3833, 3840, -49}, '{3832, 3840, -57}};
    x_inside = '{1'b1, 1'b0, 1'b1, 1'b0};
    y_cases = '{'{0, 160, 0, 17}, '{1, 160, 0, 200}, '{159, 160, 23, -17}};
    y_inside = '{1'b1, 1'b0, 1'b1};
    for (int k = 0; k < 4; k++) begin
      if (inside_x_definition(x_cases[k][0], x_cases[k][1], x_cases[k][2]) != x_inside[k]) begin
        fail($sformatf("bench definition differs at edge pixel x = %0d", x_cases[k][0]));
      end
      band_task(x_cases[k][2], 0, x_cases[k][0], x_cases[k][1], 80, 160, $urandom_range(0, 23));
      edge_pixels++;
    end
    for (int k = 0; k < 3; k++) begin
      if (inside_y_definition(y_cases[k][0], y_cases[k][1], y_cases[k][2], y_cases[k][3]) != y_inside[k]) begin
        fail($sformatf("bench definition differs at edge pixel band %0d", y_cases[k][0]));
      end
      band_task(0, y_cases[k][3], 1920, 3840, y_cases[k][0], y_cases[k][1], y_cases[k][2]);
      edge_pixels++;
    end
  endtask

  // Motion at the bounds, in the columns 0 to 9 and W - 9 to W - 1 and the
  // first and last bands, where clamping takes over from the motion test
  task automatic test_band_edges(int rounds);
    for (int round = 0; round < rounds; round++) begin
      int mx;
      int my;
      int row;
      int width;
      int column;
      int bands;
      int band_index;
      row = $urandom_range(0, 23);
      width = random_width();
      bands = $urandom_range(0, 1) == 0 ? 160 : $urandom_range(1, 4);
      case ($urandom_range(0, 2))
        0: mx = 64 + $urandom_range(0, 6) - 3;
        1: mx = -48 + $urandom_range(0, 6) - 3;
        default: mx = $urandom_range(0, 160) - 80;
      endcase
      case ($urandom_range(0, 2))
        0: my = 8 * (row + 2) + $urandom_range(0, 4) - 2;
        1: my = 8 * (row - 25) + $urandom_range(0, 4) - 2;
        default: my = $urandom_range(0, 400) - 200;
      endcase
      case ($urandom_range(0, 2))
        0: column = $urandom_range(0, 9);
        1: column = width - 1 - $urandom_range(0, 8);
        default: column = $urandom_range(0, width - 1);
      endcase
      case ($urandom_range(0, 2))
        0: band_index = 0;
        1: band_index = bands - 1;
        default: band_index = $urandom_range(0, bands - 1);
      endcase
      band_task(mx, my, column, width, band_index, bands, row);
    end
  endtask

  function automatic int centre_entries();
    int count;
    count = 0;
    for (int k = 0; k < 32; k++) begin
      count += int'(centre_reads[k] != 0);
    end
    return count;
  endfunction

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
    for (int k = 0; k < 32; k++) begin
      centre_reads[k] = 0;
    end
    for (int k = 0; k < 8; k++) begin
      band_kinds[k / 4][(k / 2) % 2][k % 2] = 0;
      band_bounds[k] = 0;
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
      $display("band test x: unclamped %0d in %0d out, clamped %0d in %0d out; y: unclamped %0d in %0d out, clamped %0d in %0d out",
               band_kinds[0][0][1], band_kinds[0][0][0], band_kinds[0][1][1], band_kinds[0][1][0],
               band_kinds[1][0][1], band_kinds[1][0][0], band_kinds[1][1][1], band_kinds[1][1][0]);
      $display("centre reads: %0d of 32 entries", centre_entries());
    end else if (test == "unit") begin
      reset_tile(3);
      fill(0, 4095);
      test_random(2000, 100);
      test_clipping();
      test_bypass(1500);
      test_bypass_sweep();
      test_bypass_entries();
      test_rejection();
      test_rounding();
      test_fractions();
      test_count();
      test_band_edge_pixels();
      test_band_edges(3000);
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
      // Band test: every axis clamped and not, inside and out, each bound
      // and the value beyond it, and every entry that a task can make the
      // centre
      for (int axis = 0; axis < 2; axis++) begin
        for (int clamped = 0; clamped < 2; clamped++) begin
          for (int in_band = 0; in_band < 2; in_band++) begin
            if (band_kinds[axis][clamped][in_band] == 0) begin
              fail($sformatf("no band test on axis %s with clamped %0d and in band %0d", axis == 0 ? "x" : "y",
                             clamped, in_band));
            end
          end
        end
      end
      for (int k = 0; k < 8; k++) begin
        if (band_bounds[k] == 0) begin
          fail($sformatf("band bound %0d never met", k));
        end
      end
      for (int nb = 0; nb < 512; nb++) begin
        if (centre_reads[position_entry(9'(nb), 0, 0)] == 0) begin
          fail($sformatf("entry %0d never read as the centre", position_entry(9'(nb), 0, 0)));
        end
      end
      if (edge_pixels != 7) begin
        fail($sformatf("%0d of the 7 edge pixels run", edge_pixels));
      end
      $display("bypass sweep rounds %0d, cycles %0d", sweep_rounds, now);
      for (int offset = 0; offset < 6; offset++) begin
        $display("bypass captures at offset %0d: bus 0 %0d, bus 1 %0d, bus 2 %0d", offset - 3,
                 bypass_cases[offset][0], bypass_cases[offset][1], bypass_cases[offset][2]);
      end
      $display("band test x: unclamped %0d in %0d out, clamped %0d in %0d out; y: unclamped %0d in %0d out, clamped %0d in %0d out",
               band_kinds[0][0][1], band_kinds[0][0][0], band_kinds[0][1][1], band_kinds[0][1][0],
               band_kinds[1][0][1], band_kinds[1][0][0], band_kinds[1][1][1], band_kinds[1][1][0]);
      $display("band bounds mx -49 %0d, -48 %0d, 64 %0d, 65 %0d; my 8(y-25)-1 %0d, 8(y-25) %0d, 8(y+2) %0d, 8(y+2)+1 %0d",
               band_bounds[0], band_bounds[1], band_bounds[2], band_bounds[3],
               band_bounds[4], band_bounds[5], band_bounds[6], band_bounds[7]);
      $display("centre reads: %0d of 32 entries, edge pixels %0d", centre_entries(), edge_pixels);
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
