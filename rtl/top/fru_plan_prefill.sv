// Prefill of a reload column. While the group stage lays out group g of
// column x, this unit looks at group g of column x + 1 in a row table of its
// own, shifted in step with the group stage's, and offers the values of
// column offsets 0 and -1 that group g of x + 1 owns, where the release of
// group g of x guarantees their cells in cell order and no entry they go
// into was read by a task fewer than nine groups back. A group of column x
// with no values of its own takes the first three, in the step stage, which
// records what it took here for group g of x + 1 to leave out.
module fru_plan_prefill
  import fru_plan_pkg::*;
#(
  parameter int ROWS = 32
)
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              flush,

  input  logic              load,
  input  logic              load_select,
  input  logic              advance,
  input  logic [2:0]        g,
  input  logic              enable,

  // row tables of column x + 1 and column x, entry i for band row 3g - 8 + i
  input  logic [2*ROWS-1:0] ahead_rate,
  input  logic [ROWS-1:0]   ahead_reload,
  input  logic [2*ROWS-1:0] rate,

  // candidates, entry 9 o + 3 d + kind for offset 0 (o = 0) and -1 (o = 1),
  // owning slot d and row kind (above, own, below)
  output logic [17:0]       offered,
  output plan_pick_t [8:0]  option,

  // values that the step stage took for group taken_g of column x + 1
  input  logic              taken_write,
  input  logic [2:0]        taken_g,
  input  logic [17:0]       taken_value,
  output logic [17:0]       mask_first,
  output logic [17:0]       mask_next
);

  function automatic logic [1:0] rate_at(input logic [2*ROWS-1:0] table_bits, input int i);
    return table_bits[2*((i >= 0 && i < ROWS) ? i : 0)+:2];
  endfunction

  function automatic logic enters(input int i, input logic [1:0] code);
    return i >= 0 && i < ROWS && rate_at(ahead_rate, i) == code && ahead_reload[(i >= 0 && i < ROWS) ? i : 0];
  endfunction

  // Rows of the group's slots and its first block row, kept in registers
  // that follow g, so that g's adder and fan-out stay off the paths below.
  // They take no reset, because every group stage run begins with a load.
  logic [4:0] slot_row [3];
  logic [2:0] first_block;
  logic       row_clk;

  fru_clock_gate u_row_gate (
    .clk     (clk),
    .en      (load || advance),
    .test_en (scan_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk) begin
    logic [2:0] next_group;
    next_group = load_select ? 3'd0 : 3'(g + 3'd1);
    for (int d = 0; d < 3; d++) begin
      slot_row[d] <= 5'(3 * int'(next_group) + d);
    end
    first_block <= (next_group < 3'd3) ? 3'd0 : ((next_group == 3'd3) ? 3'd1 : 3'd2);
  end

  // Last row of column x + 1 that the groups of column x up to this one
  // need: each slot's grid reaches its origin plus one cell
  logic [4:0] frontier;
  logic [4:0] needed;
  logic [4:0] bottom [3];
  logic       frontier_clk;

  always_comb begin
    needed = frontier;
    for (int d = 0; d < 3; d++) begin
      logic [1:0] code;
      logic [5:0] reach;
      code = rate_at(rate, 8 + d);
      reach = {1'b0, slot_row[d] & ~5'((5'd1 << code) - 5'd1)} + 6'(6'd1 << code);
      bottom[d] = (reach > 6'd23) ? 5'd23 : reach[4:0];
      if (bottom[d] > needed) begin
        needed = bottom[d];
      end
    end
  end

  // A row is needed if the frontier or one of the group's slots reaches
  // it; the compares run side by side rather than after the maximum.
  function automatic logic covered(input logic [4:0] row);
    return row <= frontier || row <= bottom[0] || row <= bottom[1] || row <= bottom[2];
  endfunction

  fru_clock_gate u_frontier_gate (
    .clk     (clk),
    .en      (!rst_n || flush || load || advance),
    .test_en (scan_en),
    .gclk    (frontier_clk)
  );

  always_ff @(posedge frontier_clk) begin
    if (!rst_n || flush || load_select) begin
      frontier <= '0;
    end
    else begin
      frontier <= needed;
    end
  end

  // Candidates
  always_comb begin
    for (int d = 0; d < 3; d++) begin
      logic [1:0] code;
      int         s;
      logic [4:0] y;
      logic       here;
      logic       up1;
      logic       up2;
      logic       next;
      logic       after;
      logic [4:0] row [3];
      logic [5:0] below_row;
      logic       coarse;
      logic       next_coarse;
      logic [2:0] owned;
      code = rate_at(ahead_rate, 8 + d);
      s = 1 << code;
      y = slot_row[d];
      here = enters(8 + d, code);
      up1 = enters(8 + d - s, code);
      up2 = enters(8 + d - 2 * s, code);
      next = enters(8 + d + s, code);
      after = enters(8 + d + 2 * s, code);
      below_row = {1'b0, y} + 6'(s);
      row[0] = y - 5'(s);
      row[1] = y;
      row[2] = (below_row > 6'd23) ? 5'd23 : below_row[4:0];
      owned[0] = here && !up1 && !up2 && int'(y) >= s;
      owned[1] = here && !up1;
      owned[2] = here && !(s == 1 && y == 5'd23);
      // Entries b + 13 and b + 14 of a slot that was 1x1 in column x were
      // read by its task in column x - 1, fewer than nine groups before.
      coarse = rate_at(rate, 8 + d) != 2'd0;
      next_coarse = !next || rate_at(rate, 8 + d + s) != 2'd0;
      offered[3*d] = enable && owned[0] && covered(row[0]);
      offered[3*d+1] = enable && owned[1] && covered(row[1]) && coarse;
      offered[3*d+2] = enable && owned[2] && covered(row[2]) && coarse && next_coarse;
      for (int kind = 0; kind < 3; kind++) begin
        plan_pick_t p;
        offered[9+3*d+kind] = enable && owned[kind];
        p.d = 2'(d);
        p.kind = 2'(kind);
        p.offset = 2'd0;
        p.row = row[kind];
        p.block = 2'(3'(row[kind] >> 2) - first_block);
        p.rate = code;
        p.next = next;
        p.after = after;
        option[3*d+kind] = p;
      end
    end
  end

  // Values taken, kept for the same group of the next column. The group
  // stage clears an entry as it leaves the group that used it. Only the
  // valid bits take the reset, to keep its fan-out small.
  logic [7:0][17:0] taken;
  logic [7:0]       taken_valid;
  logic             valid_clk;

  for (genvar k = 0; k < 8; k++) begin : g_taken
    logic [17:0] stored;
    logic        taken_clk;

    fru_clock_gate u_gate (
      .clk     (clk),
      .en      (taken_write && taken_g == 3'(k)),
      .test_en (scan_en),
      .gclk    (taken_clk)
    );

    always_ff @(posedge taken_clk) begin
      stored <= taken_value;
    end

    assign taken[k] = stored;
  end

  fru_clock_gate u_valid_gate (
    .clk     (clk),
    .en      (!rst_n || flush || taken_write || advance),
    .test_en (scan_en),
    .gclk    (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    for (int k = 0; k < 8; k++) begin
      if (!rst_n || flush) begin
        taken_valid[k] <= 1'b0;
      end
      else if (taken_write && taken_g == 3'(k)) begin
        taken_valid[k] <= 1'b1;
      end
      else if (advance && g == 3'(k)) begin
        taken_valid[k] <= 1'b0;
      end
    end
  end

  // Masks of group 0 and of group g + 1, for the group stage to register
  // its owned values with as it loads or advances
  assign mask_first = (!rst_n || flush || !taken_valid[0]) ? 18'd0 : taken[0];
  assign mask_next = (!rst_n || flush || !taken_valid[3'(g + 3'd1)]) ? 18'd0 : taken[3'(g + 3'd1)];

endmodule
