// Settings register on its own clock gate, loaded by a write or the reset
module fru_apb_reg #(
  parameter int WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gclk;

  fru_clock_gate u_gate (
    .clk,
    .en(load || !rst_n),
    .test_en(scan_en),
    .gclk
  );

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      q <= RESET;
    end else begin
      q <= d;
    end
  end

endmodule
