// Top of karshi-fru: resets, registers and the units of the pixel path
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

  import fru_pkg::*;

  // resets, each in its own domain and in the other one
  logic core_rst_n;
  logic apb_rst_n;
  logic core_rst_n_apb;
  logic apb_rst_n_core;

  fru_reset_sync u_core_reset (
    .clk,
    .rst_n_async(rst_n),
    .rst_n(core_rst_n)
  );

  fru_reset_sync u_apb_reset (
    .clk(pclk),
    .rst_n_async(presetn),
    .rst_n(apb_rst_n)
  );

  fru_reset_sync u_core_reset_apb (
    .clk(pclk),
    .rst_n_async(rst_n),
    .rst_n(core_rst_n_apb)
  );

  fru_reset_sync u_apb_reset_core (
    .clk,
    .rst_n_async(presetn),
    .rst_n(apb_rst_n_core)
  );

  // registers and settings
  logic              xfer_req;
  settings_t         xfer_set;
  logic              clear_toggle;
  logic              xfer_ack;
  logic              core_ready;
  logic [15:0]       commit_frame;
  logic [15:0]       frame_gray;
  logic [ERRORS-1:0] errors;
  logic              set_load;
  settings_t         set_now;
  logic              next_pending;
  settings_t         set_next;
  logic              next_taken;
  logic              frame_started;
  logic [11:0]       cfg_threshold;
  logic [127:0]      cfg_blend;

  fru_apb_regs u_regs (
    .pclk,
    .rst_n(apb_rst_n),
    .core_rst_n(core_rst_n_apb),
    .scan_en,
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .xfer_req,
    .xfer_set,
    .clear_toggle,
    .xfer_ack,
    .core_ready,
    .commit_frame,
    .frame_gray,
    .errors
  );

  logic              grp_valid;
  group_t            grp;
  logic [ERRORS-1:0] ingest_err;
  logic [ERRORS-1:0] history_err;

  fru_core_settings u_settings (
    .clk,
    .rst_n(core_rst_n),
    .apb_rst_n(apb_rst_n_core),
    .scan_en,
    .xfer_req,
    .xfer_set,
    .clear_toggle,
    .xfer_ack,
    .core_ready,
    .commit_frame,
    .frame_gray,
    .errors,
    .set_load,
    .set_now,
    .next_pending,
    .set_next,
    .next_taken,
    .frame_started,
    .grp_valid,
    .grp_frame_first(grp.frame_first),
    .err_event(ingest_err | history_err),
    .cfg_threshold,
    .cfg_blend
  );

  // ingest
  logic [9:0]   act_width4;
  logic [7:0]   act_bands;
  logic [11:0]  next_x;
  logic         next_eye;
  logic         hist_ok;
  logic [5:0]   pix_free;
  logic [5:0]   hwb_free;
  logic         mot_valid;
  logic [71:0]  mot;
  logic [191:0] bcast_data;
  logic [35:0]  cap_en;
  logic [179:0] cap_addr;
  logic         smp_dropping;

  fru_ingest u_ingest (
    .clk,
    .rst_n(core_rst_n),
    .scan_en,
    .s_smp_tvalid,
    .s_smp_tready,
    .s_smp_tdata,
    .s_smp_tuser,
    .core_ready,
    .set_load,
    .set_now,
    .next_pending,
    .set_next,
    .next_taken,
    .frame_started,
    .act_width4,
    .act_bands,
    .next_x,
    .next_eye,
    .hist_ok,
    .pix_free,
    .hwb_free,
    .grp_valid,
    .grp,
    .mot_valid,
    .mot,
    .bcast_data,
    .cap_en,
    .cap_addr,
    .smp_dropping,
    .err_event(ingest_err)
  );

  // history
  logic [7:0]   base_slot;
  logic [3:0]   rd_en;
  logic [111:0] rd_addr;
  logic [639:0] rd_data;

  fru_history u_history (
    .clk,
    .rst_n(core_rst_n),
    .scan_en,
    .core_ready,
    .s_hpf_tvalid,
    .s_hpf_tready,
    .s_hpf_tdata,
    .s_hpf_tuser,
    .smp_dropping,
    .width4(act_width4),
    .bands(act_bands),
    .grp_valid,
    .grp,
    .next_x,
    .next_eye,
    .hist_ok,
    .base_slot,
    .rd_en,
    .rd_addr,
    .rd_data,
    .err_event(history_err)
  );

  // reprojection
  logic         px_valid;
  group_t       px_grp;
  logic [26:0]  px_info;
  logic [11:0]  px_clamp;

  fru_reproject u_reproject (
    .clk,
    .rst_n(core_rst_n),
    .grp_valid,
    .grp,
    .mot_valid,
    .mot,
    .base_slot,
    .rd_en,
    .rd_addr,
    .px_valid,
    .px_grp,
    .px_info,
    .px_clamp
  );

  // crossbar
  logic [TILES-1:0]     task_valid;
  logic [9*TILES-1:0]   task_nb;
  logic [160*TILES-1:0] task_hist;
  logic [6*TILES-1:0]   task_frac;
  logic [5*TILES-1:0]   task_row;
  logic [4*TILES-1:0]   task_clamp;
  logic                 tgrp_valid;
  group_t               tgrp;

  fru_crossbar u_crossbar (
    .clk,
    .rst_n(core_rst_n),
    .scan_en,
    .px_valid,
    .px_grp,
    .px_info,
    .px_clamp,
    .rd_data,
    .task_valid,
    .task_nb,
    .task_hist,
    .task_frac,
    .task_row,
    .task_clamp,
    .tgrp_valid,
    .tgrp
  );

  // tiles
  logic [TILES-1:0]    res_valid;
  logic [40*TILES-1:0] res_pixel;
  logic [40*TILES-1:0] res_texel;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    fru_tile u_tile (
      .clk,
      .rst_n(core_rst_n),
      .scan_en,
      .scan_in(2'b00),
      .scan_out(),
      .bcast_data,
      .cap_en(cap_en[3*t+:3]),
      .cap_addr(cap_addr[15*t+:15]),
      .task_valid(task_valid[t]),
      .task_nb(task_nb[9*t+:9]),
      .task_hist(task_hist[160*t+:160]),
      .task_frac(task_frac[6*t+:6]),
      .task_row(task_row[5*t+:5]),
      .task_clamp(task_clamp[4*t+:4]),
      .cfg_threshold,
      .cfg_blend,
      .res_valid(res_valid[t]),
      .res_pixel(res_pixel[40*t+:40]),
      .res_texel(res_texel[40*t+:40])
    );
  end

`ifndef SYNTHESIS
  // Tasks cut by a flush
  // A flush of the delivery plan drops captures that groups released up
  // to it may still need, and their tasks reach the tiles in the cycle of
  // the flush and the ten cycles after it. Every later group is released
  // after the flush. The tiles do not judge the tasks of those cycles
  // against their register files.
  localparam int CUT_CYCLES = TASK_CYCLE - GROUP_CYCLE;

  logic                  reset_seen;
  logic [CUT_CYCLES-1:0] flush_past;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (core_rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
    flush_past <= {flush_past[CUT_CYCLES-2:0], u_ingest.flush};
  end

  for (genvar t = 0; t < TILES; t++) begin : g_cut
    always @* begin
      g_tile[t].u_tile.cut_tasks = u_ingest.flush || (|flush_past);
    end
  end

  // The span above holds because every task follows its group's release
  // by exactly CUT_CYCLES cycles
  a_task_after_release : assert property (@(posedge clk) disable iff (!reset_seen || core_rst_n !== 1'b1)
    (|task_valid) |-> $past(grp_valid, CUT_CYCLES));
`endif

  // collector
  fru_collector u_collector (
    .clk,
    .rst_n(core_rst_n),
    .scan_en,
    .tgrp_valid,
    .tgrp,
    .res_valid,
    .res_pixel,
    .res_texel,
    .m_pix_tvalid,
    .m_pix_tready,
    .m_pix_tdata,
    .m_pix_tlast,
    .m_pix_tuser,
    .m_hwb_tvalid,
    .m_hwb_tready,
    .m_hwb_tdata,
    .m_hwb_tlast,
    .m_hwb_tuser,
    .pix_free,
    .hwb_free
  );

  // The flow stitches the scan chains, so the RTL leaves them open
  assign scan_out = '0;

endmodule
