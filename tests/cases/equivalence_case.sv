// Small level for the equivalence check's failing case: two registers, a
// sum and the scan ports that the flow stitches
module equivalence_case (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       scan_in,
  output logic       scan_out,
  input  logic [3:0] a,
  input  logic [3:0] b,
  output logic [3:0] sum
);

  logic [3:0] a_q;

  always_ff @(posedge clk) begin
    a_q <= a & b;
    sum <= a_q + b;
  end

  assign scan_out = 1'b0;

endmodule
