// One hardened tile: the sample register file, the 3x3 clamp, the
// bilinear history filter and the blend. The top broadcasts samples into
// the register file and sends one task per pixel; the result leaves nine
// cycles after the task.
module fru_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  // broadcast buses and captures (entry of bus b in cap_addr[5b+4:5b])
  input  logic [191:0] bcast_data,
  input  logic [2:0]   cap_en,
  input  logic [14:0]  cap_addr,

  // one task per pixel
  input  logic         task_valid,
  input  logic [6:0]   task_nb,
  input  logic [159:0] task_hist,
  input  logic [5:0]   task_frac,
  input  logic         task_outside,
  input  logic [11:0]  cfg_threshold,
  input  logic [127:0] cfg_blend,

  output logic         res_valid,
  output logic [39:0]  res_pixel,
  output logic [39:0]  res_texel
);
endmodule
