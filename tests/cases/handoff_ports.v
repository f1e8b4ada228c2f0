// Ports for the Liberty check's bad case
module handoff_ports (clk, mode, result, valid, ready);
  input clk;
  input [3:0] mode;
  output [1:0] result;
  output valid;
  input ready;
endmodule
