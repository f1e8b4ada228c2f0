// Bad input of the testbench's status timing checks: a synchronizer of four
// flops, two more than the specification's, in place of rtl/common/fru_sync.sv
module fru_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage [3];

  always_ff @(posedge clk) begin
    stage[0] <= d;
    stage[1] <= stage[0];
    stage[2] <= stage[1];
    q <= stage[2];
  end

endmodule
