// Crossbar: each copy's four bank outputs to the tile whose pixel read
// them, in footprint order, with the tasks of the group's three tiles.
module fru_crossbar
  import fru_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  input  logic           px_valid,
  input  group_t         px_grp,
  input  logic [26:0]    px_info,
  input  logic [639:0]   rd_data,

  // cycle 12, tile t in its own slice
  output logic [11:0]    task_valid,
  output logic [83:0]    task_nb,
  output logic [1919:0]  task_hist,
  output logic [71:0]    task_frac,
  output logic [11:0]    task_outside,
  output logic           tgrp_valid,
  output group_t         tgrp
);
endmodule
