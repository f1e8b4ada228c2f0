// History band buffer: the west prefetch port and 4 copies of a window
// of 28 rows by 9 column pairs, 4 register-file macros a copy. It tells
// the ingest whether the next group's pairs will be readable in time,
// gives the window slot of each eye's pair 0, and serves the reads that
// reprojection issues.
module fru_history
  import fru_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              s_hpf_tvalid,
  output logic              s_hpf_tready,
  input  logic [255:0]      s_hpf_tdata,
  input  logic [21:0]       s_hpf_tuser,

  input  logic              smp_dropping,
  input  logic [9:0]        width4,
  input  logic [7:0]        bands,

  input  logic              grp_valid,
  input  group_t            grp,
  input  logic [11:0]       next_x,
  input  logic              next_eye,
  output logic              hist_ok,
  output logic [7:0]        base_slot,

  // cycle 9: copy c, bank b = {row parity, column parity}: rd_addr[28c+7b+6:28c+7b]
  input  logic [3:0]        rd_en,
  input  logic [111:0]      rd_addr,
  // cycle 11: rd_data[160c+40b+39:160c+40b]
  output logic [639:0]      rd_data,

  output logic [ERRORS-1:0] err_event
);
endmodule
