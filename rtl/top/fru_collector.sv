// Collector: packs the three results of each group into one beat of the
// pixel stream and one of the write-back stream, each behind a buffer
// that holds every group in flight while its tready is low.
module fru_collector
  import fru_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          tgrp_valid,
  input  group_t        tgrp,
  input  logic [11:0]   res_valid,
  input  logic [479:0]  res_pixel,
  input  logic [479:0]  res_texel,

  output logic          m_pix_tvalid,
  input  logic          m_pix_tready,
  output logic [127:0]  m_pix_tdata,
  output logic          m_pix_tlast,
  output logic [1:0]    m_pix_tuser,

  output logic          m_hwb_tvalid,
  input  logic          m_hwb_tready,
  output logic [127:0]  m_hwb_tdata,
  output logic          m_hwb_tlast,
  output logic [1:0]    m_hwb_tuser,

  output logic [5:0]    pix_free,
  output logic [5:0]    hwb_free
);
endmodule
