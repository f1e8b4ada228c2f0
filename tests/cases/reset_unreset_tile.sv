// Stand-in for fru_tile with its result valid left out of the reset, for
// the reset check's failing case. The flop only loads while a result is
// due or shown, so from an unknown start it stays unknown until the first
// result.
module fru_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic [191:0] bcast_data,
  input  logic [2:0]   cap_en,
  input  logic [14:0]  cap_addr,
  input  logic         task_valid,
  input  logic [8:0]   task_nb,
  input  logic [159:0] task_hist,
  input  logic [5:0]   task_frac,
  input  logic [4:0]   task_row,
  input  logic [3:0]   task_clamp,
  input  logic [11:0]  cfg_threshold,
  input  logic [127:0] cfg_blend,
  output logic         res_valid,
  output logic [39:0]  res_pixel,
  output logic [39:0]  res_texel
);

  logic [8:1] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[7:1], task_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[8] || res_valid) begin
      res_valid <= stage_valid[8];
    end
  end

  always_ff @(posedge clk) begin
    if (task_valid) begin
      res_pixel <= task_hist[39:0];
      res_texel <= task_hist[79:40];
    end
  end

  assign scan_out = 2'b00;

endmodule
