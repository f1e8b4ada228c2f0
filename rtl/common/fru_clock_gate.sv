// Clock gate wrapper around the kit's ICG cell. test_en is scan_en.
module fru_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);
endmodule
