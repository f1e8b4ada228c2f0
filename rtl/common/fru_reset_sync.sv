// Reset synchronizer: the asynchronous reset input becomes a synchronous,
// low-active reset of its own domain two cycles later.
module fru_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n
);

  // Plain flops on purpose, because the kit's scan flops have no
  // asynchronous reset. Both edges of the reset take two cycles.
  logic meta;

  always_ff @(posedge clk) begin
    meta <= rst_n_async;
    rst_n <= meta;
  end

endmodule
