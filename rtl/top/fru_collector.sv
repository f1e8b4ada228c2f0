// Collector: packs the three results of each group into one beat of the
// pixel stream and one of the write-back stream, behind a buffer that
// holds every group in flight while a stream's tready is low.
module fru_collector
  import fru_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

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

  // Group fields, kept from the tile inputs (cycle 12) to the wire stage
  localparam int DELAY = 10;

  logic [DELAY-1:0] group_valid;
  logic [1:0]       group_tile_set [DELAY];
  logic [2:0]       group_tag [DELAY];

  logic [11:0]      res_valid_22;
  logic [43:0]      result_22 [12];

  logic [1:0]       tile_set;
  logic [107:0]     push_colour;
  logic [11:0]      push_flags;
  logic [11:0]      push_count;
  logic [1:0]       m_tvalid;
  logic [122:0]     m_beat [2];
  logic [5:0]       free [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= '0;
    end else begin
      group_valid <= {group_valid[DELAY-2:0], tgrp_valid};
    end
  end

  always_ff @(posedge clk) begin
    group_tile_set[0] <= tgrp.g[1:0];
    group_tag[0] <= {tgrp.band_last, tgrp.eye, tgrp.frame_first};
    for (int stage = 1; stage < DELAY; stage++) begin
      group_tile_set[stage] <= group_tile_set[stage-1];
      group_tag[stage] <= group_tag[stage-1];
    end
  end

  // Wire stage: each tile's pixel and the count of its texel. The texel's
  // colour is the pixel's, from the same tile register, so it is not kept.
  // Only the group's three tiles are read in the next cycle, so the stage
  // loads in every cycle.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid_22 <= 12'd0;
    end else begin
      res_valid_22 <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < 12; tile++) begin
      result_22[tile] <= {res_texel[40*tile+36 +: 4], res_pixel[40*tile +: 40]};
    end
  end

  // Lane k is tile 3 (g mod 4) + k

  assign tile_set = group_tile_set[DELAY-1];

  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      push_colour[36*lane +: 36] = result_22[3*tile_set+lane][35:0];
      push_flags[4*lane +: 4] = result_22[3*tile_set+lane][39:36];
      push_count[4*lane +: 4] = result_22[3*tile_set+lane][43:40];
    end
  end

  // Buffer and port registers

  fru_collector_buffer u_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (group_valid[DELAY-1]),
    .push_tag    (group_tag[DELAY-1]),
    .push_colour (push_colour),
    .push_flags  (push_flags),
    .push_count  (push_count),
    .m_tvalid    (m_tvalid),
    .m_tready    ({m_hwb_tready, m_pix_tready}),
    .m_beat      (m_beat),
    .free        (free)
  );

  assign m_pix_tvalid = m_tvalid[0];
  assign {m_pix_tlast, m_pix_tuser, m_pix_tdata[119:0]} = m_beat[0];
  assign m_hwb_tvalid = m_tvalid[1];
  assign {m_hwb_tlast, m_hwb_tuser, m_hwb_tdata[119:0]} = m_beat[1];
  assign pix_free = free[0];
  assign hwb_free = free[1];

  assign m_pix_tdata[127:120] = 8'd0;
  assign m_hwb_tdata[127:120] = 8'd0;

  // Assertions judge nothing until the reset has been seen asserted,
  // because a random start state can begin with the reset released.
  // Only a reset known to be low sets the flag, because the synchronized
  // reset is itself unknown for the first edges of a four-state run.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // The three tiles of the group deliver together, and no other tile
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) res_valid_22 == (group_valid[DELAY-1] ? (12'b111 << (3 * tile_set)) : 12'd0));

  // A tile's pixel and texel carry one colour
  // A result built from unknown SRAM data has no defined colour, and the two
  // copies can resolve different bits of it, so only known results are
  // compared.
  for (genvar tile = 0; tile < 12; tile++) begin : g_colour_check
    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      res_valid[tile] && !$isunknown({res_texel[40*tile +: 36], res_pixel[40*tile +: 36]}) |->
      res_texel[40*tile +: 36] == res_pixel[40*tile +: 36]);
  end

endmodule
