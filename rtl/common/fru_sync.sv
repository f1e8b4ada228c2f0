// Two-flop synchronizer, one per bit. Only independent bits, Gray codes or
// held values qualified by another synchronizer may pass through it.
module fru_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
