// Group stage of the delivery plan. It holds a table of band rows
// 3g - 8 to 3g + 23 for the column in hand (rate code, and whether the row
// is an origin of its rate that enters with column offset 0 or +1) and
// shifts it by three rows for each group. From the rows around the group's
// three slots it works out the values each slot owns, being the first
// entering origin that holds them, and hands non-empty groups to the step
// stage. Every group, empty or not, goes to the release control.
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

  // every group to the release control
  output logic           record_push,
  input  logic           record_room,
  output plan_group_t    record
);

  localparam int ROWS = 32;

  // Row table, entry i for band row 3g - 8 + i
  logic [1:0] row_rate [ROWS];
  logic       row_reload [ROWS];
  logic       row_enter [ROWS];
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

  // Table of a new column
  logic [1:0] new_rate [24];
  logic       new_reload [24];
  logic       new_enter [24];

  always_comb begin
    for (int y = 0; y < 24; y++) begin
      logic [1:0] code;
      logic       origin;
      code = col.here[2*(y/4)+:2];
      origin = (code == 2'd0) || (code == 2'd1 && y % 2 == 0) || (code == 2'd2 && y % 4 == 0);
      new_rate[y] = code;
      new_reload[y] = origin && col.reload[y/4];
      new_enter[y] = origin && (col.reload[y/4] || col.shift[y/4]) && !(code == 2'd0 && col.near_right[0]);
    end
  end

  logic load;
  logic table_clk;
  logic column_clk;
  logic g_clk;

  assign load = col_valid && (!held || (advance && g == 3'd7));
  assign col_take = load;

  fru_clock_gate u_table_gate (
    .clk     (clk),
    .en      (load || advance),
    .test_en (scan_en),
    .gclk    (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (load) begin
      for (int i = 0; i < ROWS; i++) begin
        if (i >= 8 && i < 32) begin
          row_rate[i] <= new_rate[(i >= 8) ? i - 8 : 0];
          row_reload[i] <= new_reload[(i >= 8) ? i - 8 : 0];
          row_enter[i] <= new_enter[(i >= 8) ? i - 8 : 0];
        end
        else begin
          row_rate[i] <= 2'd0;
          row_reload[i] <= 1'b0;
          row_enter[i] <= 1'b0;
        end
      end
    end
    else begin
      for (int i = 0; i < ROWS; i++) begin
        if (i + 3 < ROWS) begin
          row_rate[i] <= row_rate[(i + 3 < ROWS) ? i + 3 : 0];
          row_reload[i] <= row_reload[(i + 3 < ROWS) ? i + 3 : 0];
          row_enter[i] <= row_enter[(i + 3 < ROWS) ? i + 3 : 0];
        end
        else begin
          row_rate[i] <= 2'd0;
          row_reload[i] <= 1'b0;
          row_enter[i] <= 1'b0;
        end
      end
    end
  end

  fru_clock_gate u_column_gate (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (column_clk)
  );

  always_ff @(posedge column_clk) begin
    x_low <= col.x[3:0];
    for (int c = 0; c < 3; c++) begin
      left_ok[c] <= (col.x >> c) != 12'd0;
    end
    near_right <= col.near_right;
    cell_base <= col.cell_base;
    left_rates <= col.left;
    here_rates <= col.here;
    right_rates <= col.right;
    band_last <= col_band_last;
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

  always_ff @(posedge g_clk) begin
    if (!rst_n || flush || load) begin
      g <= 3'd0;
    end
    else begin
      g <= g + 3'd1;
    end
  end

  // Owned values of the group's three slots
  plan_owned_t owned [3][3];
  logic [1:0]  rate [3];
  logic        any;
  logic        reloading;
  logic [3:0]  reach;

  function automatic logic enters(input int i, input int ic, input logic [1:0] code);
    logic e;
    e = 1'b0;
    if (i >= 0 && i < ROWS && row_rate[(i >= 0 && i < ROWS) ? i : 0] == code) begin
      if (ic == 0) begin
        e = row_reload[(i >= 0 && i < ROWS) ? i : 0];
      end
      else if (ic == 1) begin
        e = row_enter[(i >= 0 && i < ROWS) ? i : 0];
      end
      else begin
        e = row_reload[(i >= 0 && i < ROWS) ? i : 0] && left_ok[code];
      end
    end
    return e;
  endfunction

  // The last reloading slot that captures a value of the group lies 0 to 4
  // groups on; reach holds one bit for each group beyond the first.
  always_comb begin
    any = 1'b0;
    reloading = 1'b0;
    reach = '0;
    for (int d = 0; d < 3; d++) begin
      logic [1:0] code;
      int         s;
      logic [4:0] y;
      logic [2:0] cells;
      code = row_rate[8 + d];
      rate[d] = code;
      s = 1 << code;
      y = 5'(3 * int'(g) + d);
      cells = '0;
      for (int ic = 0; ic < 3; ic++) begin
        logic here;
        logic up1;
        logic up2;
        here = enters(8 + d, ic, code);
        up1 = enters(8 + d - s, ic, code);
        up2 = enters(8 + d - 2 * s, ic, code);
        owned[d][ic].next = enters(8 + d + s, ic, code);
        owned[d][ic].after = enters(8 + d + 2 * s, ic, code);
        owned[d][ic].own = here && !up1;
        owned[d][ic].above = here && !up1 && !up2 && int'(y) >= s;
        owned[d][ic].below = here && !(s == 1 && y == 5'd23);
        any = any || here;
        cells[0] = cells[0] || (here && row_reload[8 + d]);
        cells[1] = cells[1] || (here && owned[d][ic].next && row_reload[8 + d + s]);
        cells[2] = cells[2] || (owned[d][ic].below && owned[d][ic].after && row_reload[8 + d + 2 * s]);
      end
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
  logic [2:0] second;
  logic       merged;
  logic [3:0] joined;
  logic [7:0] steps;
  logic [7:0] big;
  logic [2:0] size [8];

  always_comb begin
    case (g[1:0])
      2'd1: second = 3'b110;
      2'd2: second = 3'b100;
      default: second = 3'b000;
    endcase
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
        half[second[d]] = half[second[d]] + 3'(part[d]);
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
          mine = (merged || joined[p]) ? (k == 0) : (second[d] == 1'(k));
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

  assign advance = held && record_room && (!any || grp_take);
  assign grp_valid = held && record_room && any;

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
    record.empty <= !any;
    record.band_last <= band_last && g == 3'd7;
    record.right <= near_right[0];
    record.rates <= {rate[2], rate[1], rate[0]};
    record.reload <= reloading;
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
