# karshi_fru layout settings, by stage

set design karshi_fru
set macro_lefs [list $platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_128x64.lef build/fru_tile/abstract.lef]
set macro_libs [list $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeregfile_128x64.lib build/fru_tile/abstract_CORNER.lib]

# Floorplan
# Tiles in 3 rows by 4 columns with 12 um channels, column c holding the
# tiles that read history copy c. The die is 1.8:1 and just large enough
# for the top's own cells at strip_utilization around the tile grid.
set tile_master fru_tile
set tile_pattern {g_tile\[(\d+)\]\.u_tile}
set tile_grid {3 4}
set channel 12.0
set channel_max 12.0
set track_pitch 0.048
set track_offset 0.012
set die_aspect 1.8
set die_aspect_band 0.02
set growth 1.20
set strip_utilization 0.55
set core_margin 2.16
set site asap7sc7p5t

# SRAMs
# History copy c, bank b, below tile column c, as two back-to-back pairs
# whose pins face the logic between them. The neighbourhood banks stand in
# two columns of four in the west strip, pins facing east.
set history_pattern {u_history\.g_copy\[(\d+)\]\.g_bank\[(\d+)\]\.u_bank\.u_macro}
set neighbourhood_pattern {u_ingest\.g_bank\[(\d+)\]\.u_bank\.u_ram\.u_macro}
set collector_prefix u_collector.*
set macro_gap 1.08
set macro_pin_clearance 8.0
set macro_halo 1.0
set west_edge_gap 6.0

# Pins, by edge
set pin_edges {
  west  {s_smp_* s_hpf_*}
  east  {m_pix_* m_hwb_*}
  south {apb_* scan_* clk pclk rst_n presetn}
}
set pin_south_centre {clk pclk scan_en}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_spacing 0.192

# Routing layers: signals on M1 to M7, M8 and M9 for power
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set top_power_layer M9

# Power grid
set rail_width 0.018
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.5
set macro_strap_width 0.544
set macro_strap_pitch 4.32
set mesh_width 1.6
set mesh_spacing 1.0
set mesh_pitch 8.1
# Pairs of core straps beside the SRAMs stand this far outside the
# macros' halo
set strap_clearance 0.5

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Scan
# Chains 0 to 11 pass through tile t's two chains, between two halves of
# their share of top flops, chains 12 to 14 hold the rest of the clk flops,
# chain 15 the pclk flops. Every chain starts and ends on the flops nearest
# its ports.
set scan_domains {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} pclk {15}}
set scan_through_tiles {
  0 g_tile[0].u_tile 1 g_tile[1].u_tile 2 g_tile[2].u_tile 3 g_tile[3].u_tile
  4 g_tile[4].u_tile 5 g_tile[5].u_tile 6 g_tile[6].u_tile 7 g_tile[7].u_tile
  8 g_tile[8].u_tile 9 g_tile[9].u_tile 10 g_tile[10].u_tile 11 g_tile[11].u_tile
}
set tile_chains build/fru_tile/gplace.chains.txt
set scan_ends_at_ports 1
# Chains follow the clock gates: stitched by location alone, most shift
# paths ran between flops behind different gates, and hold repair put
# 17,374 buffers into the top, 6,004 of them on scan inputs (top-20)
set scan_order_by_gate 1
set scan_first_stage *.meta
# A stronger buffer and smaller groups than the tile's, because the
# functional mode holds scan_en at 0 and repair behind the tree no longer
# sees its slew (340.8 ps against 320 with BUFx4 and groups of 24)
set scan_enable_buffer BUFx6f_ASAP7_75t_R
set scan_enable_fanout 16

# Placement
set place_density 0.60
set slvt_share_max 0.32

# Clock tree
# SLVT buffers from the clk and pclk pins, which brought the tiles'
# registers from 452 to 330 ps after the clk pin at SS. The SRAMs' clock
# pins are taken off the tree and hung on its register leaves after it is
# built.
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set sram_clock_pins {clk rclk wclk}
# Drivers inside the tree with a slow edge at a load, or across a wide
# net into gates and registers, step up these sizes
set clock_sizes {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_slew_guard 60.0
set clock_span_guard 80.0

# Port buffers behind the tree and in the ECO. A BUFx2 took 44.7 ps from
# m_pix_tready into the collector's 6 fF (top-23a).
set port_buffer BUFx4f_ASAP7_75t_SL

# Repair after the tree
# Behind the tree the top is timed in the functional mode, with scan_en at
# 0. The flow's own mode times scan_en at the core clock from the mean
# arrival, which no buffer tree can meet across the die and which sign-off
# never times, and repair spent itself on those ends and left real paths
# unrepaired. Stages of their own after the tree and after the ECO repair
# the hold of the scan inputs and outputs once more in the shift mode.
set tree_mode func
# scan_en stands at 0 in that mode, so its tree is repaired once on the
# global routes with the port free. Left to placement, four clock-gate
# enables reached 395 ps of slew against 320 after routing (top-24).
set constant_ports {scan_en 0}
set constant_port_slew_margin 10
set setup_margin 10
set hold_margin 8
set shift_hold_margin 8
# The shift repair sets aside every other hold end under this slack, far
# above any margin
set shift_hold_reach 200

# ECO on the routed database
# Setup is repaired to 15 ps, because flat timing across the tiles reads
# the top's setup up to 14 ps worse than the top alone (release 1.1: +4.7
# against +18.3 ps), and a build that ended at +7.5 ps in sign-off would
# have left nothing there.
set eco_setup_margin 15
set eco_hold_margin 3
set shift_eco_hold_margin 3

# Global route
set route_layer_adjustment {M2 0.50 M3 0.30 M4 0.20 M5 0.20 M6 0.15 M7 0.15}

# Fill
# Fillers must match the implant of their neighbours, so every Vt has its own
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Spares
# Groups of 18 RVT cells, 1% of the top's cells, in the channels and their
# crossings, round the tile grid and beside the APB registers, the
# settings transfer and the delivery plan. The register points are the
# middle of those units' cells in top-28.
set spare_group {
  TIELOx1_ASAP7_75t_R 1 TIEHIx1_ASAP7_75t_R 1 INVx2_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1
  NAND2x1_ASAP7_75t_R 1 NOR2x1_ASAP7_75t_R 1 AND2x2_ASAP7_75t_R 1 OR2x2_ASAP7_75t_R 1
  AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 AO21x1_ASAP7_75t_R 1 OA21x2_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 2 ICGx1_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_search 20.0
set spare_groups 50
set spare_min_gap 8.0
set spare_reach 70.0
set spare_layout top
set spare_south_count 8
set spare_west_count 4
set spare_west_inset 14.0
set spare_north_count 4
set spare_east_count 6
set spare_register_points {{88.0 18.0} {100.0 30.0} {103.0 20.0}}
set spare_plan_channel 1
set spare_plan_offset 16.0
# The crossing at the die's centre is the top's busiest spot: 41 of the
# 130 overflowing GCells of the first build with spares lay within 20 um
# of it, one under its group. That group stands 16 um down its upright
# channel. Group v4, below it in the same channel, had an overflowing
# GCell on its top edge in release 1.3's first layout and stands 8 um
# lower.
set spare_site_moves {x3 {0.0 -16.0} v4 {0.0 -8.0}}
# The metal revision's tie pairs, beside the APB registers' read mux
set spare_metal_pattern {u_regs\.u_metal\.g_bit\\?\[(\d+)\\?\]}
set spare_metal_bits 4
set spare_metal_point {95.0 25.0}
