// Reprojection: for the three pixels of a group, the history footprint
// from the own motion, its fractions, the band test and the bank
// addresses in the pixels' copies.
module fru_reproject
  import fru_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          grp_valid,
  input  group_t        grp,
  input  logic          mot_valid,
  input  logic [71:0]   mot,
  input  logic [7:0]    base_slot,

  // cycle 9
  output logic [3:0]    rd_en,
  output logic [111:0]  rd_addr,
  output logic          px_valid,
  output group_t        px_grp,
  output logic [26:0]   px_info
);
endmodule
