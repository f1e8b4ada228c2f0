// Value generator of the delivery plan. It walks the non-empty steps of
// each group, one step a cycle, and works out for each of the step's rows
// the position, the cell that holds it, the bank and address of that cell
// in the neighbourhood buffer and the slots that capture it.
module fru_plan_step
  import fru_plan_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,

  input  logic         grp_valid,
  output logic         grp_ready,
  input  logic [4:0]   grp_tag,
  input  logic [11:0]  grp_x,
  input  logic [6:0]   grp_xm85,
  input  logic [2:0]   grp_g,
  input  logic [65:0]  grp_rows,
  input  logic [11:0]  grp_rate,
  input  logic [11:0]  grp_rate_left,
  input  logic [11:0]  grp_rate_right,
  input  logic [5:0]   grp_reload,
  input  logic [5:0]   grp_shift,
  input  logic [2:0]   grp_left_ok,
  input  logic [2:0]   grp_right_ok,
  input  logic [11:0]  grp_right_edge,

  input  logic [4:0]   room,
  output logic         idle,
  output logic [2:0]   out_count,
  output plan_value_t [4:0] out_values
);

  // Group held while its steps issue
  logic        held;
  logic [4:0]  tag;
  logic [11:0] x;
  logic [6:0]  xm85;
  logic [2:0]  g;
  logic [65:0] rows;
  logic [11:0] rate;
  logic [11:0] rate_left;
  logic [11:0] rate_right;
  logic [5:0]  reload;
  logic [5:0]  shift;
  logic [2:0]  left_ok;
  logic [2:0]  right_ok;
  logic [11:0] right_edge;
  logic [5:0]  pending;
  logic        started;
  logic        step_go;
  logic        last_step;
  logic        take;

  // Credits: a step issues only when the queue can hold its values on top
  // of those still in the value stages.
  logic [4:0] in_flight;
  logic       fits;
  logic [2:0] step_count;

  assign fits = room >= in_flight + 5'(step_count);
  assign step_go = held && fits;
  assign take = grp_valid && (!held || (step_go && last_step));
  assign grp_ready = take;

  logic [5:0] step_one;
  logic [5:0] left_steps;

  always_comb begin
    step_one = '0;
    for (int j = 5; j >= 0; j--) begin
      if (pending[j]) begin
        step_one = 6'(1 << j);
      end
    end
  end

  assign left_steps = pending & ~step_one;
  assign last_step = left_steps == 6'd0;

  always_ff @(posedge clk) begin
    if (take) begin
      tag <= grp_tag;
      x <= grp_x;
      xm85 <= grp_xm85;
      g <= grp_g;
      rows <= grp_rows;
      rate <= grp_rate;
      rate_left <= grp_rate_left;
      rate_right <= grp_rate_right;
      reload <= grp_reload;
      shift <= grp_shift;
      left_ok <= grp_left_ok;
      right_ok <= grp_right_ok;
      right_edge <= grp_right_edge;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      held <= 1'b0;
      pending <= '0;
      started <= 1'b0;
    end else begin
      if (take) begin
        held <= 1'b1;
        started <= 1'b0;
        for (int j = 0; j < 6; j++) begin
          pending[j] <= grp_rows[11*j+:11] != 11'd0;
        end
      end else if (step_go && last_step) begin
        held <= 1'b0;
      end
      if (step_go && !take) begin
        pending <= left_steps;
        started <= 1'b1;
      end
    end
  end

  // Entering origins for each rate code and column offset (-1, 0, +1)
  logic [23:0] enter [3][3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int i = 0; i < 3; i++) begin
        for (int y = 0; y < 24; y++) begin
          logic origin;
          logic rows_enter;
          origin = (c == 0) || (c == 1 && y % 2 == 0) || (c == 2 && y % 4 == 0);
          rows_enter = (i == 2) ? (reload[y / 4] || shift[y / 4]) : reload[y / 4];
          enter[c][i][y] = origin && rows_enter && rate[2*(y/4)+:2] == 2'(c)
                        && (i != 0 || left_ok[c]) && (i != 2 || right_ok[c]);
        end
      end
    end
  end

  // Group size and priority values decide the packing
  logic [4:0] count;
  logic       priority_rows;
  logic [2:0] first_row;
  logic [2:0] second_row;

  assign first_row = 3'((3 * int'(g)) / 4);
  assign second_row = 3'((3 * int'(g) + 2) / 4);

  always_comb begin
    count = '0;
    for (int b = 0; b < 66; b++) begin
      count = count + 5'(rows[b]);
    end
  end

  always_comb begin
    priority_rows = 1'b0;
    for (int j = 0; j < 2; j++) begin
      int c;
      c = int'(rate[2*((j == 0) ? first_row : second_row)+:2]);
      for (int k = 0; k < 11; k++) begin
        int r;
        r = 3 * int'(g) - 4 + k;
        if (r >= 0 && r < 24 && rows[11*j+k] && enter[c][1][(r >= 0 && r < 24) ? r : 0]) begin
          priority_rows = 1'b1;
        end
      end
    end
  end

  // Step issue: the rows of the step, packed into five lanes
  logic [10:0] step_rows;
  logic [2:0]  step_index;
  logic [3:0]  lane_row [5];
  logic [4:0]  lane_used;

  always_comb begin
    step_rows = '0;
    step_index = '0;
    for (int j = 0; j < 6; j++) begin
      if (step_one[j]) begin
        step_rows = rows[11*j+:11];
        step_index = 3'(j);
      end
    end
  end

  always_comb begin
    step_count = pending == 6'd0 ? 3'd1 : 3'(lane_used[0]) + 3'(lane_used[1]) + 3'(lane_used[2])
                                           + 3'(lane_used[3]) + 3'(lane_used[4]);
  end

  always_comb begin
    int n;
    n = 0;
    lane_used = '0;
    for (int v = 0; v < 5; v++) begin
      lane_row[v] = '0;
    end
    for (int k = 0; k < 11; k++) begin
      if (step_rows[k] && n < 5) begin
        lane_row[n] = 4'(k);
        lane_used[n] = 1'b1;
        n = n + 1;
      end
    end
  end

  // Stage A: one step
  logic        a_valid;
  logic        a_marker;
  logic        a_first;
  logic        a_last;
  logic        a_slow;
  logic [4:0]  a_count;
  logic [4:0]  a_used;
  logic [3:0]  a_row [5];
  logic [2:0]  a_step;
  logic [4:0]  a_tag;
  logic [11:0] a_x;
  logic [6:0]  a_xm85;
  logic [2:0]  a_g;
  logic [11:0] a_rate;
  logic [11:0] a_rate_left;
  logic [11:0] a_rate_right;
  logic [5:0]  a_reload;
  logic [23:0] a_enter;
  logic [11:0] a_right_edge;

  always_ff @(posedge clk) begin
    if (step_go) begin
      int br;
      int i;
      int c;
      a_marker <= pending == 6'd0;
      a_first <= !started;
      a_last <= last_step;
      a_slow <= priority_rows || count > 5'd7;
      a_count <= count;
      a_used <= lane_used;
      for (int v = 0; v < 5; v++) begin
        a_row[v] <= lane_row[v];
      end
      a_step <= step_index;
      a_tag <= tag;
      a_x <= x;
      a_xm85 <= xm85;
      a_g <= g;
      a_rate <= rate;
      a_rate_left <= rate_left;
      a_rate_right <= rate_right;
      a_reload <= reload;
      br = (step_index == 3'd0 || step_index == 3'd2 || step_index == 3'd3)
         ? int'(first_row) : int'(second_row);
      i = (step_index < 3'd2) ? 1 : ((step_index == 3'd2 || step_index == 3'd4) ? 0 : 2);
      c = int'(rate[2*br+:2]);
      a_enter <= enter[c][i];
      a_right_edge <= right_edge;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= step_go;
    end
  end

  // Stage A to B: position, cell, membership
  logic [1:0]  a_code;
  logic [1:0]  a_offset;

  always_comb begin
    int br;
    br = (a_step == 3'd0 || a_step == 3'd2 || a_step == 3'd3)
       ? (3 * int'(a_g)) / 4 : (3 * int'(a_g) + 2) / 4;
    a_code = a_rate[2*br+:2];
    a_offset = (a_step < 3'd2) ? 2'd1 : ((a_step == 3'd2 || a_step == 3'd4) ? 2'd0 : 2'd2);
  end

  logic        b_valid;
  logic [4:0]  b_used;
  logic        b_marker;
  logic        b_first;
  logic        b_last;
  logic        b_slow;
  logic [4:0]  b_count;
  logic [4:0]  b_tag;
  logic [1:0]  b_code;
  logic [1:0]  b_ring;
  logic        b_centre;
  logic [4:0]  b_py [5];
  logic [2:0]  b_member [5];
  logic        b_priority [5];
  logic [4:0]  b_cy [5];
  logic [2:0]  b_cx_low [5];
  logic [6:0]  b_cx_mod [5];
  logic        b_reload_any [5];
  logic [2:0]  b_reload_group [5];

  always_ff @(posedge clk) begin
    if (a_valid) begin
      int s;
      logic signed [4:0] base;
      logic signed [4:0] dpx;
      logic signed [12:0] right_reach;
      s = 1 << a_code;
      b_used <= a_marker ? 5'd1 : a_used;
      b_marker <= a_marker;
      b_first <= a_first;
      b_last <= a_last;
      b_slow <= a_slow;
      b_count <= a_count;
      b_tag <= a_tag;
      b_code <= a_code;
      b_ring <= 2'(a_x >> a_code) + 2'(a_offset) - 2'd1;
      b_centre <= a_offset != 2'd0;
      // Column of the position relative to x, clipped at the right edge
      base = -$signed({1'b0, 4'(a_x & 12'(s - 1))});
      dpx = base + $signed(5'((int'(a_offset) - 1) * s));
      right_reach = $signed({1'b0, a_x}) + 13'(dpx);
      if (a_offset == 2'd2 && right_reach > $signed({1'b0, a_right_edge})) begin
        dpx = 5'(a_right_edge - a_x);
      end
      for (int v = 0; v < 5; v++) begin
        int py;
        int o_up;
        int o_down;
        logic up_ok;
        logic own_ok;
        logic down_ok;
        logic signed [4:0] t;
        logic [1:0] pcode;
        int block;
        int ps;
        logic signed [4:0] dcx;
        logic signed [8:0] cm;
        py = 3 * int'(a_g) - 4 + int'(a_row[v]);
        if (py < 0 || py > 23) begin
          py = 0;
        end
        b_py[v] <= 5'(py);
        // Cell rows that see this row as j' = 2, 1 and 0
        own_ok = (py % s) == 0;
        o_down = py + s;
        down_ok = own_ok && o_down <= 23;
        if (py == 23 && s > 1) begin
          o_up = 24 - s;
          up_ok = 1'b1;
        end else begin
          o_up = py - s;
          up_ok = py >= s;
        end
        b_member[v][0] <= up_ok && a_enter[up_ok ? o_up : 0];
        b_member[v][1] <= own_ok && a_enter[py];
        b_member[v][2] <= down_ok && a_enter[down_ok ? o_down : 0];
        b_priority[v] <= a_offset == 2'd1 && own_ok && a_enter[py];
        // Highest reloading slot among those cell rows
        b_reload_any[v] <= 1'b0;
        b_reload_group[v] <= '0;
        if (up_ok && a_enter[up_ok ? o_up : 0] && a_reload[(up_ok ? o_up : 0) / 4]) begin
          b_reload_any[v] <= 1'b1;
          b_reload_group[v] <= 3'(((up_ok ? o_up : 0) + s - 1) / 3);
        end
        if (own_ok && a_enter[py] && a_reload[py / 4]) begin
          b_reload_any[v] <= 1'b1;
          b_reload_group[v] <= 3'((py + s - 1) / 3);
        end
        if (down_ok && a_enter[down_ok ? o_down : 0] && a_reload[(down_ok ? o_down : 0) / 4]) begin
          b_reload_any[v] <= 1'b1;
          b_reload_group[v] <= 3'(((down_ok ? o_down : 0) + s - 1) / 3);
        end
        // Cell of the position, at the position's own rate
        t = $signed({3'b000, a_x[1:0]}) + dpx;
        block = (t < 0) ? 0 : ((t < 4) ? 1 : 2);
        if (block == 0) begin
          pcode = a_rate_left[2*(py/4)+:2];
        end else if (block == 1) begin
          pcode = a_rate[2*(py/4)+:2];
        end else begin
          pcode = a_rate_right[2*(py/4)+:2];
        end
        ps = 1 << pcode;
        dcx = dpx - $signed({1'b0, 4'(5'(t) & 5'(ps - 1))});
        b_cy[v] <= 5'(py) & ~5'(ps - 1);
        b_cx_low[v] <= a_x[2:0] + 3'(dcx);
        cm = $signed({2'b00, a_xm85}) + 9'(dcx);
        if (cm < 0) begin
          cm = cm + 9'sd85;
        end else if (cm >= 9'sd85) begin
          cm = cm - 9'sd85;
        end
        b_cx_mod[v] <= 7'(cm);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  // Stage B to the queue: bank, address and the capturing tiles
  logic [23:0] b_slots [5];

  for (genvar v = 0; v < 5; v++) begin : g_lane
    fru_plan_slots u_slots (
      .row      (b_py[v]),
      .rate     (b_code),
      .member   (b_member[v]),
      .slots    (b_slots[v]),
      .grid_row ()
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      out_count <= '0;
    end else if (b_valid) begin
      out_count <= 3'(b_used[0]) + 3'(b_used[1]) + 3'(b_used[2]) + 3'(b_used[3]) + 3'(b_used[4]);
    end else begin
      out_count <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid) begin
      for (int v = 0; v < 5; v++) begin
        logic [2:0] bank;
        logic [7:0] addr;
        logic [11:0] tiles;
        bank = b_cy[v][2:0] + 3'(b_cy[v][4:3]) + b_cx_low[v];
        addr = {b_cx_mod[v], 1'b0} + {1'b0, b_cx_mod[v]} + 8'(b_cy[v][4:3]);
        tiles = b_slots[v][11:0] | b_slots[v][23:12];
        out_values[v].count <= b_count;
        out_values[v].slow <= b_slow;
        out_values[v].marker <= b_marker;
        out_values[v].last <= b_last && (v == 4 || !b_used[(v == 4) ? 4 : v + 1]);
        out_values[v].first <= b_first && v == 0;
        out_values[v].tag <= b_tag;
        out_values[v].reload_group <= b_reload_group[v];
        out_values[v].reload <= b_reload_any[v] && !b_marker;
        out_values[v].tiles <= b_marker ? 12'd0 : tiles;
        out_values[v].prio <= b_priority[v] && !b_marker;
        out_values[v].centre <= b_centre;
        out_values[v].ring <= b_ring;
        out_values[v].member <= b_member[v];
        out_values[v].code <= b_code;
        out_values[v].row <= b_py[v];
        out_values[v].addr <= addr;
        out_values[v].bank <= bank;
      end
    end
  end

  // In flight: values in stages A and B and those just written
  logic [2:0] a_count_values;
  logic [2:0] b_count_values;

  always_comb begin
    a_count_values = a_valid ? (a_marker ? 3'd1 : 3'(a_used[0]) + 3'(a_used[1]) + 3'(a_used[2])
                                          + 3'(a_used[3]) + 3'(a_used[4])) : 3'd0;
    b_count_values = b_valid ? 3'(b_used[0]) + 3'(b_used[1]) + 3'(b_used[2]) + 3'(b_used[3])
                                + 3'(b_used[4]) : 3'd0;
  end

  assign in_flight = 5'(a_count_values) + 5'(b_count_values) + 5'(out_count);
  assign idle = !held && !a_valid && !b_valid && out_count == 3'd0;

endmodule
