// Simulation model of the fakeregfile_128x64 macro, with the pins of its LEF
module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [63:0] wdata_in,
  input  logic [6:0]  waddr_in,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:127];

  // Read and write of one word at one edge give unknown read data. The
  // check assumes that rclk and wclk are the same clock, as wired here.
  always_ff @(posedge rclk) begin
    if (ren_in !== 1'b0) begin
      if (ren_in !== 1'b1 || $isunknown(raddr_in)) begin
        rdata_out <= 'x;
      end else if (wen_in !== 1'b0 && waddr_in == raddr_in) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0 && !$isunknown(waddr_in)) begin
      mem[waddr_in] <= 'x;
    end
  end

endmodule
