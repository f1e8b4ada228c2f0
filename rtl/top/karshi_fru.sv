module karshi_fru (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         s_smp_tvalid,
  output logic         s_smp_tready,
  input  logic [191:0] s_smp_tdata,
  input  logic [65:0]  s_smp_tuser,

  input  logic         s_hpf_tvalid,
  output logic         s_hpf_tready,
  input  logic [255:0] s_hpf_tdata,
  input  logic [21:0]  s_hpf_tuser,

  output logic         m_pix_tvalid,
  input  logic         m_pix_tready,
  output logic [127:0] m_pix_tdata,
  output logic         m_pix_tlast,
  output logic [1:0]   m_pix_tuser,

  output logic         m_hwb_tvalid,
  input  logic         m_hwb_tready,
  output logic [127:0] m_hwb_tdata,
  output logic         m_hwb_tlast,
  output logic [1:0]   m_hwb_tuser,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);
endmodule
