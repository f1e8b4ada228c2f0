// One picked value: its position, the cell that holds it at the position's
// own rate with that cell's bank and address parts, the tiles whose slots
// capture it, and the capture descriptor for the pop side.
module fru_plan_value
  import fru_plan_pkg::*;
(
  input  plan_pick_t    pick,
  input  logic [1:0]    cell_rate,
  input  logic [3:0]    cell_x_low,
  input  logic [6:0]    cell_base,
  input  plan_issue_t   issue,
  input  logic [1:0]    lane,
  input  plan_context_t column,
  output plan_value_t   value
);

  logic [4:0] origin;
  logic [4:0] row;
  logic [1:0] code;
  logic [3:0] step;
  logic [3:0] span;
  logic [3:0] x_low;

  // The cell position reads the rate, x_low and cell base from registers
  // of its lane, which keeps their fan-out off the cell address adders.
  assign code = pick.rate;
  assign step = 4'd1 << cell_rate;
  assign span = 4'd1 << code;
  assign x_low = cell_x_low;
  assign origin = issue.first_slot + 5'(pick.d);
  assign row = pick.row;

  // Column of the value relative to x, clipped at the right edge of the band
  logic signed [4:0] position_offset;
  logic [1:0]        block;
  logic signed [4:0] place;
  logic [1:0]        cell_code;

  assign block = pick.block;

  always_comb begin
    logic [3:0] phase;
    phase = x_low & (step - 4'd1);
    case (pick.offset)
      2'd0: position_offset = -$signed({1'b0, phase});
      2'd1: position_offset = $signed({1'b0, step}) - $signed({1'b0, phase}) - 5'(column.near_right[cell_rate]);
      default: position_offset = -$signed({1'b0, phase}) - $signed({1'b0, step});
    endcase
    place = $signed({3'b000, x_low[1:0]}) + position_offset;
    if (place < 0) begin
      cell_code = column.left[2*block+:2];
    end
    else if (place > 5'sd3) begin
      cell_code = column.right[2*block+:2];
    end
    else begin
      cell_code = column.here[2*block+:2];
    end
  end

  // Bank and address parts of the cell, worked out for each rate that the
  // cell can have and picked by it last, so that the adders do not wait
  // for the choice of the neighbouring block.
  logic [6:0] cell_x_by_code [3];
  logic [1:0] cell_y_by_code [3];
  logic [2:0] bank_by_code [3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic signed [4:0] cell_offset;
      logic [4:0]        cell_row;
      logic [7:0]        wrapped;
      cell_offset = position_offset - $signed({3'b000, 2'(place) & ((2'd1 << c) - 2'd1)});
      cell_row = row & ~5'((5'd1 << c) - 5'd1);
      wrapped = {1'b0, cell_base} + 8'(cell_offset + 5'sd8);
      if (wrapped > 8'd84) begin
        wrapped = wrapped - 8'd85;
      end
      cell_x_by_code[c] = wrapped[6:0];
      cell_y_by_code[c] = cell_row[4:3];
      bank_by_code[c] = cell_row[2:0] + 3'(cell_row[4:3]) + x_low[2:0] + 3'(cell_offset);
    end
  end

  always_comb begin
    case (cell_code)
      2'd0: begin
        value.cell_x = cell_x_by_code[0];
        value.cell_y = cell_y_by_code[0];
        value.bank = bank_by_code[0];
      end
      2'd1: begin
        value.cell_x = cell_x_by_code[1];
        value.cell_y = cell_y_by_code[1];
        value.bank = bank_by_code[1];
      end
      default: begin
        value.cell_x = cell_x_by_code[2];
        value.cell_y = cell_y_by_code[2];
        value.bank = bank_by_code[2];
      end
    endcase
  end

  // Capturing cells and their tiles
  logic        more_one;
  logic        more_two;
  logic [11:0] base;
  logic [11:0] by_slot;

  assign more_one = pick.kind != 2'd0 && pick.next;
  assign more_two = pick.kind == 2'd2 && pick.after;

  always_comb begin
    logic [11:0] one_cell;
    one_cell = 12'((13'd1 << span) - 13'd1);
    base = one_cell | (more_one ? one_cell << span : 12'd0) | (more_two ? one_cell << (2 * span) : 12'd0);
    // Rotate by the slot within the group, then by three for each group
    // within the four of a tile row, so that no adder sits on the way.
    by_slot = 12'((24'(base) << pick.d) | (24'(base) << pick.d) >> 12);
    case (1'b1)
      issue.turn[1]: value.tiles = {by_slot[8:0], by_slot[11:9]};
      issue.turn[2]: value.tiles = {by_slot[5:0], by_slot[11:6]};
      issue.turn[3]: value.tiles = {by_slot[2:0], by_slot[11:3]};
      default: value.tiles = by_slot;
    endcase
  end

  assign value.capture.origin = origin;
  assign value.capture.rate = code;
  assign value.capture.kind = pick.kind;
  assign value.capture.more = {more_two, more_one};

  // Ring bases of the slots of each cell, and the ring column. The pop
  // side adds them up into entries, in a cycle that has time for it.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [4:0] slot;
      slot = origin + 5'(k << code);
      value.capture.ring_base[4*k+:4] = 4'(column.ring_base >> (4 * int'(slot[4:2])));
    end
    case (pick.offset)
      2'd0: value.capture.column = 2'd1;
      2'd1: value.capture.column = 2'd2;
      default: value.capture.column = 2'd0;
    endcase
  end

  // Group marks on the first and the last pick of the issue, and on the
  // last priority pick
  logic at_end;

  assign at_end = 3'(lane) + 3'd1 == issue.count;
  assign value.tag = issue.tag;
  assign value.first = issue.first && lane == 2'd0;
  assign value.delta = (lane == 2'd0) ? issue.delta : 2'd0;
  assign value.fresh = issue.fresh && lane == 2'd0;
  assign value.last = issue.last && at_end;
  assign value.prio_last = issue.prio_last && 3'(lane) + 3'd1 == issue.prio_count;

endmodule
