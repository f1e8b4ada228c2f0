// Row slots that capture a neighbourhood value, and the grid row each one uses
module fru_plan_slots (
  input  logic [4:0]  row,
  input  logic [1:0]  rate,
  input  logic [2:0]  member,
  output logic [23:0] slots,
  output logic [47:0] grid_row
);

  logic [4:0] align;
  logic [4:0] step;

  always_comb begin
    align = 5'h1f;
    step = 5'd1;
    if (rate == 2'd1) begin
      align = 5'h1e;
      step = 5'd2;
    end
    if (rate == 2'd2) begin
      align = 5'h1c;
      step = 5'd4;
    end
  end

  // The value is row j' = 2 of the cell row above it, 1 of its own and 0
  // of the one below, each only where that cell row enters.
  for (genvar y = 0; y < 24; y++) begin : g_slot
    logic [4:0] origin;
    logic       above;
    logic       own;
    logic       below;

    assign origin = 5'(y) & align;
    assign above = (row > origin) && (row - origin <= step) && member[0];
    assign own = (row == origin) && member[1];
    assign below = (row < origin) && (origin - row <= step) && member[2];
    assign slots[y] = above || own || below;
    assign grid_row[2*y+1:2*y] = above ? 2'd2 : (own ? 2'd1 : 2'd0);
  end

endmodule
