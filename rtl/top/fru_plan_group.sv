// Group stage of the delivery plan. It holds a table of band rows
// 3g - 8 to 3g + 23 for the column in hand (rate code, and whether the row
// is an origin of its rate that enters with column offset 0 or +1) and
// shifts it by three rows for each group. From the rows around the group's
// three slots it works out the values each slot owns, being the first
// entering origin that holds them, and hands non-empty groups to the step
// stage. The next column waits in a register, so that the prefill can lay
// out its values in the groups of this one. Every group, empty or not,
// goes to the release control.
module fru_plan_group
  import fru_plan_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           flush,

  input  logic           col_valid,
  input  plan_column_t   col,
  input  logic           col_band_last,
  output logic           col_take,

  // non-empty groups to the step stage
  output logic           grp_valid,
  input  logic           grp_take,
  output logic [2:0]     grp_g,
  output logic [4:0]     grp_tag,
  output logic [5:0]     grp_rates,
  output plan_owned_t [8:0] grp_owned,
  output logic [7:0]     grp_steps,
  output logic [7:0]     grp_big,
  output logic [3:0]     grp_merged,
  output plan_context_t  grp_context,
  output logic           grp_pair,
  output logic [2:0]     grp_first_size,
  output logic [17:0]    grp_prefill,
  output plan_pick_t [8:0] grp_prefill_option,
  output plan_context_t  grp_prefill_context,
  input  logic           taken_write,
  input  logic [2:0]     taken_g,
  input  logic [17:0]    taken_value,

  // every group to the release control
  output logic           record_push,
  input  logic           record_room,
  output plan_group_t    record
);

  localparam int ROWS = 32;

  // Row tables of this column and the next, entry i for band row 3g - 8 + i
  logic [1:0] row_rate [ROWS];
  logic       row_reload [ROWS];
  logic       row_enter [ROWS];
  logic [1:0] ahead_rate [ROWS];
  logic       ahead_reload [ROWS];
  logic       held;
  logic [2:0] g;
  logic       band_last;
  logic       advance;

  // Column of the group in hand
  logic [3:0]  x_low;
  logic [2:0]  left_ok;
  logic [2:0]  near_right;
  logic [6:0]  cell_base;
  logic [11:0] left_rates;
  logic [11:0] here_rates;
  logic [11:0] right_rates;
  logic [23:0] ring_bases;

  // Next column. With the register empty, as at a band start, the column
  // goes straight to the table, so that the register costs no cycle there.
  logic         ahead_valid;
  plan_column_t ahead;
  logic         ahead_band_last;
  logic         ahead_take;
  logic         ahead_clk;
  logic         load;
  logic         load_direct;
  plan_column_t source;
  logic         source_band_last;

  assign load = (ahead_valid || col_valid) && (!held || (advance && g == 3'd7));

  // Registers written only on a load or an advance pick between the two
  // with load_select, which equals load whenever either happens. It leaves
  // out the advance, which comes late from the step stage, so that load's
  // large fan-out of data selects hangs off an early signal.
  logic load_select;

  assign load_select = !held || (g == 3'd7 && (ahead_valid || col_valid));

  assign load_direct = load && !ahead_valid;
  assign ahead_take = col_valid && (ahead_valid ? load : !load);
  assign col_take = load_direct || ahead_take;
  assign source = ahead_valid ? ahead : col;
  assign source_band_last = ahead_valid ? ahead_band_last : col_band_last;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      ahead_valid <= 1'b0;
    end
    else if (ahead_take) begin
      ahead_valid <= 1'b1;
    end
    else if (load) begin
      ahead_valid <= 1'b0;
    end
  end

  fru_clock_gate u_ahead_gate (
    .clk     (clk),
    .en      (ahead_take),
    .test_en (scan_en),
    .gclk    (ahead_clk)
  );

  always_ff @(posedge ahead_clk) begin
    ahead <= col;
    ahead_band_last <= col_band_last;
  end

  // Table of a new column
  logic [1:0] new_rate [24];
  logic       new_reload [24];
  logic       new_enter [24];
  logic [1:0] next_rate [24];
  logic       next_reload [24];

  always_comb begin
    for (int y = 0; y < 24; y++) begin
      logic [1:0] code;
      logic       origin;
      code = source.here[2*(y/4)+:2];
      origin = (code == 2'd0) || (code == 2'd1 && y % 2 == 0) || (code == 2'd2 && y % 4 == 0);
      new_rate[y] = code;
      new_reload[y] = origin && source.reload[y/4];
      new_enter[y] = origin && (source.reload[y/4] || source.shift[y/4]) && !(code == 2'd0 && source.near_right[0]);
      code = col.here[2*(y/4)+:2];
      origin = (code == 2'd0) || (code == 2'd1 && y % 2 == 0) || (code == 2'd2 && y % 4 == 0);
      next_rate[y] = code;
      next_reload[y] = origin && col.reload[y/4];
    end
  end

  logic table_clk;
  logic column_clk;
  logic g_clk;

  fru_clock_gate u_table_gate (
    .clk     (clk),
    .en      (load || advance),
    .test_en (scan_en),
    .gclk    (table_clk)
  );

  // Table after a load and after a shift, packed, for the owned values
  // below, which are worked out a cycle ahead for both and picked last
  logic [2*ROWS-1:0] load_rate;
  logic [ROWS-1:0]   load_reload;
  logic [ROWS-1:0]   load_enter;
  logic [2*ROWS-1:0] shift_rate;
  logic [ROWS-1:0]   shift_reload;
  logic [ROWS-1:0]   shift_enter;

  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      load_rate[2*i+:2] = (i >= 8) ? new_rate[(i >= 8) ? i - 8 : 0] : 2'd0;
      load_reload[i] = (i >= 8) ? new_reload[(i >= 8) ? i - 8 : 0] : 1'b0;
      load_enter[i] = (i >= 8) ? new_enter[(i >= 8) ? i - 8 : 0] : 1'b0;
      shift_rate[2*i+:2] = (i + 3 < ROWS) ? row_rate[(i + 3 < ROWS) ? i + 3 : 0] : 2'd0;
      shift_reload[i] = (i + 3 < ROWS) ? row_reload[(i + 3 < ROWS) ? i + 3 : 0] : 1'b0;
      shift_enter[i] = (i + 3 < ROWS) ? row_enter[(i + 3 < ROWS) ? i + 3 : 0] : 1'b0;
    end
  end

  always_ff @(posedge table_clk) begin
    for (int i = 0; i < ROWS; i++) begin
      if (load_select) begin
        row_rate[i] <= load_rate[2*i+:2];
        row_reload[i] <= load_reload[i];
        row_enter[i] <= load_enter[i];
        ahead_rate[i] <= (i >= 8) ? next_rate[(i >= 8) ? i - 8 : 0] : 2'd0;
        ahead_reload[i] <= (i >= 8) ? next_reload[(i >= 8) ? i - 8 : 0] : 1'b0;
      end
      else begin
        row_rate[i] <= shift_rate[2*i+:2];
        row_reload[i] <= shift_reload[i];
        row_enter[i] <= shift_enter[i];
        ahead_rate[i] <= (i + 3 < ROWS) ? ahead_rate[(i + 3 < ROWS) ? i + 3 : 0] : 2'd0;
        ahead_reload[i] <= (i + 3 < ROWS) ? ahead_reload[(i + 3 < ROWS) ? i + 3 : 0] : 1'b0;
      end
    end
  end

  // The next column's table is in step with this one only when it was
  // loaded with it, and it is of the same band.
  logic prefill_ok;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      prefill_ok <= 1'b0;
    end
    else if (load) begin
      prefill_ok <= ahead_valid && ahead_take && !ahead_band_last;
    end
  end

  fru_clock_gate u_column_gate (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (column_clk)
  );

  logic [2:0] load_left_ok;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      load_left_ok[c] = (source.x >> c) != 12'd0;
    end
  end

  always_ff @(posedge column_clk) begin
    x_low <= source.x[3:0];
    left_ok <= load_left_ok;
    near_right <= source.near_right;
    cell_base <= source.cell_base;
    left_rates <= source.left;
    here_rates <= source.here;
    right_rates <= source.right;
    ring_bases <= source.ring_base;
    band_last <= source_band_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      held <= 1'b0;
    end
    else if (load) begin
      held <= 1'b1;
    end
    else if (advance && g == 3'd7) begin
      held <= 1'b0;
    end
  end

  fru_clock_gate u_g_gate (
    .clk     (clk),
    .en      (!rst_n || flush || load || advance),
    .test_en (scan_en),
    .gclk    (g_clk)
  );

  // Slots of the second block row, decoded from g into registers beside
  // it. Each of the four kinds of step has its own copy, to keep the
  // fan-out off the step sizes and the pair choice.
  logic [2:0] g_next;
  logic [2:0] second [4];

  assign g_next = (!rst_n || flush || load_select) ? 3'd0 : 3'(g + 3'd1);

  always_ff @(posedge g_clk) begin
    g <= g_next;
    for (int p = 0; p < 4; p++) begin
      case (g_next[1:0])
        2'd1: second[p] <= 3'b110;
        2'd2: second[p] <= 3'b100;
        default: second[p] <= 3'b000;
      endcase
    end
  end

  // Owned values of the group's three slots. They are worked out for the
  // table, column, group and mask after a load and after a shift, picked
  // by load_select and registered beside g, so that the step sizes and the
  // pair choice behind them start from a register. A reset or flush leaves
  // them stale, but the stage holds no group then, and the next load writes
  // them before they are used.
  typedef plan_owned_t [8:0] owned_set_t;

  plan_owned_t owned [3][3];
  owned_set_t  load_owned;
  owned_set_t  shift_owned;
  logic [1:0]  rate [3];
  logic        any;
  logic        reloading;
  logic [3:0]  reach;
  logic [17:0] taken_first;
  logic [17:0] taken_next;
  logic        prefill_offered;

  function automatic owned_set_t owned_of(input logic [2*ROWS-1:0] rates, input logic [ROWS-1:0] reloads,
                                          input logic [ROWS-1:0] enter_rows, input logic [2:0] column_ok,
                                          input logic [2:0] group, input logic [17:0] gone_bits);
    owned_set_t found;
    for (int d = 0; d < 3; d++) begin
      logic [1:0] code;
      int         s;
      int         row;
      code = rates[2*(8+d)+:2];
      s = 1 << code;
      row = 3 * int'(group) + d;
      for (int ic = 0; ic < 3; ic++) begin
        logic       hit [5];
        logic [2:0] gone;
        for (int k = 0; k < 5; k++) begin
          int i;
          i = 8 + d + (k - 2) * s;
          hit[k] = 1'b0;
          if (i >= 0 && i < ROWS && rates[2*((i >= 0 && i < ROWS) ? i : 0)+:2] == code) begin
            if (ic == 0) begin
              hit[k] = reloads[(i >= 0 && i < ROWS) ? i : 0];
            end
            else if (ic == 1) begin
              hit[k] = enter_rows[(i >= 0 && i < ROWS) ? i : 0];
            end
            else begin
              hit[k] = reloads[(i >= 0 && i < ROWS) ? i : 0] && column_ok[code];
            end
          end
        end
        case (ic)
          0: gone = gone_bits[3*d+:3];
          2: gone = gone_bits[9+3*d+:3];
          default: gone = '0;
        endcase
        found[3*d+ic].next = hit[3];
        found[3*d+ic].after = hit[4];
        found[3*d+ic].own = hit[2] && !hit[1] && !gone[1];
        found[3*d+ic].above = hit[2] && !hit[1] && !hit[0] && row >= s && !gone[0];
        found[3*d+ic].below = hit[2] && !(code == 2'd0 && row == 23) && !gone[2];
      end
    end
    return found;
  endfunction

  assign load_owned = owned_of(load_rate, load_reload, load_enter, load_left_ok, 3'd0, taken_first);
  assign shift_owned = owned_of(shift_rate, shift_reload, shift_enter, left_ok, 3'(g + 3'd1), taken_next);

  // Whether the prefill offers anything to the group, registered in the
  // same way. Every candidate of offset 0 is also one of offset -1, so it
  // is whether a slot's origin enters column x + 1 and owns a row there.
  function automatic logic offers(input logic [2*ROWS-1:0] rates, input logic [ROWS-1:0] reloads,
                                  input logic [2:0] group);
    logic found;
    found = 1'b0;
    for (int d = 0; d < 3; d++) begin
      logic [1:0] code;
      int         s;
      logic       hit [2];
      code = rates[2*(8+d)+:2];
      s = 1 << code;
      for (int k = 0; k < 2; k++) begin
        int i;
        i = 8 + d - k * s;
        hit[k] = i >= 0 && i < ROWS && rates[2*((i >= 0 && i < ROWS) ? i : 0)+:2] == code
              && reloads[(i >= 0 && i < ROWS) ? i : 0];
      end
      if (hit[0] && (!hit[1] || !(code == 2'd0 && 3 * int'(group) + d == 23))) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  logic [2*ROWS-1:0] load_ahead_rate;
  logic [ROWS-1:0]   load_ahead_reload;
  logic [2*ROWS-1:0] shift_ahead_rate;
  logic [ROWS-1:0]   shift_ahead_reload;
  logic              load_offered;
  logic              shift_offered;

  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      load_ahead_rate[2*i+:2] = (i >= 8) ? next_rate[(i >= 8) ? i - 8 : 0] : 2'd0;
      load_ahead_reload[i] = (i >= 8) ? next_reload[(i >= 8) ? i - 8 : 0] : 1'b0;
      shift_ahead_rate[2*i+:2] = (i + 3 < ROWS) ? ahead_rate[(i + 3 < ROWS) ? i + 3 : 0] : 2'd0;
      shift_ahead_reload[i] = (i + 3 < ROWS) ? ahead_reload[(i + 3 < ROWS) ? i + 3 : 0] : 1'b0;
    end
  end

  assign load_offered = ahead_valid && col_valid && !ahead_band_last && offers(load_ahead_rate, load_ahead_reload, 3'd0);
  assign shift_offered = prefill_ok && offers(shift_ahead_rate, shift_ahead_reload, 3'(g + 3'd1));

  always_ff @(posedge g_clk) begin
    for (int d = 0; d < 3; d++) begin
      for (int ic = 0; ic < 3; ic++) begin
        owned[d][ic] <= load_select ? load_owned[3*d+ic] : shift_owned[3*d+ic];
      end
    end
    prefill_offered <= load_select ? load_offered : shift_offered;
  end

  // The last reloading slot that captures a value of the group at column
  // offset +1 in grid row 1 or 2 lies 0 to 4 groups on; reach holds one bit
  // for each group beyond the first. Only those captures overwrite entries
  // b and b + 1, which the old grid read in the column before. The other
  // entries of a reload were read two columns back or more, at least nine
  // groups before.
  always_comb begin
    reloading = 1'b0;
    reach = '0;
    for (int d = 0; d < 3; d++) begin
      logic [1:0] code;
      int         s;
      logic [2:0] cells;
      code = row_rate[8 + d];
      rate[d] = code;
      s = 1 << code;
      cells = '0;
      cells[0] = (owned[d][1].own || owned[d][1].below) && row_reload[8 + d];
      cells[1] = owned[d][1].below && owned[d][1].next && row_reload[8 + d + s];
      // Cell k of this origin ends at slot y + (k + 1)s - 1
      reloading = reloading || cells != 3'd0;
      for (int k = 0; k < 3; k++) begin
        for (int n = 1; n <= 4; n++) begin
          if (cells[k] && (d + (k + 1) * s - 1) / 3 >= n) begin
            reach[n-1] = 1'b1;
          end
        end
      end
    end
  end

  // Steps: priority values (offset 0, own origin entering), the other
  // offset-0 values, offset +1, offset -1; each for the first and the
  // second block row of the group unless both have one rate. The two block
  // rows of one kind also go as one step when they hold four values or
  // fewer, so that a group at a rate edge does not cost the step stage
  // extra cycles. Block 1 follows block 0 in slot order, so the values
  // keep their order.
  logic       merged;
  logic [3:0] joined;
  logic [7:0] steps;
  logic [7:0] big;
  logic [2:0] size [8];

  always_comb begin
    merged = rate[0] == rate[2];
    for (int p = 0; p < 4; p++) begin
      logic [3:0] count;
      logic [1:0] part [3];
      logic [2:0] half [2];
      count = '0;
      half[0] = '0;
      half[1] = '0;
      for (int d = 0; d < 3; d++) begin
        case (p)
          0: part[d] = 2'(owned[d][0].own) + 2'(owned[d][0].below && owned[d][0].next);
          1: part[d] = 2'(owned[d][0].above) + 2'(owned[d][0].below && !owned[d][0].next);
          2: part[d] = 2'(owned[d][1].above) + 2'(owned[d][1].own) + 2'(owned[d][1].below);
          default: part[d] = 2'(owned[d][2].above) + 2'(owned[d][2].own) + 2'(owned[d][2].below);
        endcase
        count = count + 4'(part[d]);
        half[second[p][d]] = half[second[p][d]] + 3'(part[d]);
      end
      joined[p] = !merged && count <= 4'd4;
      size[2*p] = (merged || joined[p]) ? 3'(count) : half[0];
      size[2*p+1] = (merged || joined[p]) ? 3'd0 : half[1];
      for (int k = 0; k < 2; k++) begin
        logic hit;
        logic all;
        hit = 1'b0;
        all = 1'b1;
        for (int d = 0; d < 3; d++) begin
          logic mine;
          mine = (merged || joined[p]) ? (k == 0) : (second[p][d] == 1'(k));
          all = all && mine;
          if (mine) begin
            case (p)
              0: hit = hit || owned[d][0].own || (owned[d][0].below && owned[d][0].next);
              1: hit = hit || owned[d][0].above || (owned[d][0].below && !owned[d][0].next);
              2: hit = hit || owned[d][1].above || owned[d][1].own || owned[d][1].below;
              default: hit = hit || owned[d][2].above || owned[d][2].own || owned[d][2].below;
            endcase
          end
        end
        steps[2*p+k] = hit;
        // Five values, the most a step has, come only from three 1x1
        // origins of which the first owns the rows above, at and below it.
        if (p >= 2) begin
          big[2*p+k] = all && owned[0][(p >= 2) ? p - 1 : 0].above && owned[0][(p >= 2) ? p - 1 : 0].own
                    && owned[1][(p >= 2) ? p - 1 : 0].below && owned[2][(p >= 2) ? p - 1 : 0].below;
        end
        else begin
          big[2*p+k] = 1'b0;
        end
      end
    end
  end

  // Prefill of the next column into this group, if it has no values
  logic [2*ROWS-1:0] rate_bits;
  logic [2*ROWS-1:0] ahead_rate_bits;
  logic [ROWS-1:0]   ahead_reload_bits;
  logic              prefill_any;

  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      rate_bits[2*i+:2] = row_rate[i];
      ahead_rate_bits[2*i+:2] = ahead_rate[i];
      ahead_reload_bits[i] = ahead_reload[i];
    end
    any = 1'b0;
    for (int d = 0; d < 3; d++) begin
      for (int ic = 0; ic < 3; ic++) begin
        any = any || owned[d][ic].above || owned[d][ic].own || owned[d][ic].below;
      end
    end
    prefill_any = !any && prefill_offered;
  end

  fru_plan_prefill #(.ROWS(ROWS)) u_prefill (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .flush        (flush),
    .load         (load),
    .load_select  (load_select),
    .advance      (advance),
    .g            (g),
    .enable       (prefill_ok),
    .ahead_rate   (ahead_rate_bits),
    .ahead_reload (ahead_reload_bits),
    .rate         (rate_bits),
    .offered      (grp_prefill),
    .option       (grp_prefill_option),
    .taken_write  (taken_write),
    .taken_g      (taken_g),
    .taken_value  (taken_value),
    .mask_first   (taken_first),
    .mask_next    (taken_next)
  );

  // Whether the first two steps fit one issue of the step stage, which
  // decides the later pairs itself a cycle ahead
  always_comb begin
    logic [7:0] first;
    logic [7:0] next;
    first = steps & -steps;
    next = (steps & ~first) & -(steps & ~first);
    grp_first_size = '0;
    grp_pair = 1'b0;
    for (int j = 0; j < 8; j++) begin
      if (first[j]) begin
        grp_first_size = size[j];
      end
    end
    for (int j = 0; j < 8; j++) begin
      if (next[j]) begin
        grp_pair = ((first | next) & big) == 8'd0 && 4'(grp_first_size) + 4'(size[j]) <= 4'd4;
      end
    end
  end

  // Issue
  logic [4:0] tag;

  assign advance = held && record_room && (!(any || prefill_any) || grp_take);
  assign grp_valid = held && record_room && (any || prefill_any);

  logic tag_clk;

  fru_clock_gate u_tag_gate (
    .clk     (clk),
    .en      (!rst_n || flush || advance),
    .test_en (scan_en),
    .gclk    (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (!rst_n || flush) begin
      tag <= 5'd0;
    end
    else begin
      tag <= tag + 5'd1;
    end
  end

  assign grp_g = g;
  assign grp_tag = tag;
  assign grp_rates = {rate[2], rate[1], rate[0]};
  assign grp_steps = steps;
  assign grp_big = big;
  assign grp_merged = {4{merged}} | joined;

  // Rows 3g - 4 to 3g + 6 lie in block rows base to base + 3
  logic [2:0] base;

  always_comb begin
    case (g)
      3'd0, 3'd1, 3'd2: base = 3'd0;
      3'd3: base = 3'd1;
      default: base = 3'd2;
    endcase
    grp_context.x_low = x_low;
    grp_context.near_right = near_right;
    grp_context.cell_base = cell_base;
    grp_context.left = 8'(left_rates >> (2 * base));
    grp_context.here = 8'(here_rates >> (2 * base));
    grp_context.right = 8'(right_rates >> (2 * base));
    grp_context.ring_base = ring_bases;
    grp_prefill_context.x_low = ahead.x[3:0];
    for (int c = 0; c < 3; c++) begin
      grp_prefill_context.near_right[c] = ahead.near_right[c];
    end
    grp_prefill_context.cell_base = ahead.cell_base;
    grp_prefill_context.left = 8'(ahead.left >> (2 * base));
    grp_prefill_context.here = 8'(ahead.here >> (2 * base));
    grp_prefill_context.right = 8'(ahead.right >> (2 * base));
    grp_prefill_context.ring_base = ahead.ring_base;
  end

  always_comb begin
    for (int d = 0; d < 3; d++) begin
      for (int ic = 0; ic < 3; ic++) begin
        grp_owned[3*d+ic] = owned[d][ic];
      end
    end
  end

  // Group record, a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      record_push <= 1'b0;
    end
    else begin
      record_push <= advance;
    end
  end

  always_ff @(posedge clk) begin
    record.empty <= !(any || prefill_any);
    record.band_last <= band_last && g == 3'd7;
    record.right <= near_right[0];
    record.rates <= {rate[2], rate[1], rate[0]};
    record.ring_base <= 8'(ring_bases >> (4 * ((3 * int'(g)) / 4)));
    // A column 0 grid lies in the free entries of the ring, whose last
    // readers are two columns back or more, so it waits for no reader.
    record.reload <= reloading && left_ok[0];
    if (reach[3]) begin
      record.reload_group <= g + 3'd4;
    end
    else if (reach[2]) begin
      record.reload_group <= g + 3'd3;
    end
    else if (reach[1]) begin
      record.reload_group <= g + 3'd2;
    end
    else if (reach[0]) begin
      record.reload_group <= g + 3'd1;
    end
    else begin
      record.reload_group <= g;
    end
  end

endmodule
