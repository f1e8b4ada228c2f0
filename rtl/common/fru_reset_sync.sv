// Reset synchronizer: the asynchronous reset input becomes a synchronous,
// low-active reset of its own domain two cycles later.
module fru_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n
);
endmodule
