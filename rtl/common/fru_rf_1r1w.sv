// One-read, one-write 128 x 64 register-file macro wrapper
// (fakeregfile_128x64), both ports on clk. Read data appears in the
// cycle after the read. A read and a write of one address in one cycle
// never happen.
module fru_rf_1r1w (
  input  logic        clk,
  input  logic        re,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
