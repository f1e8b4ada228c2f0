# fru_tile layout settings, by stage

set design fru_tile
set macro_lefs {}
set macro_libs {}

# Floorplan
# Core from the synthesized cell area, placed at 64%, at most 1.5:1 wide.
# The growth is the routed tile's cell area over the synthesized one
# (scan, tree and repair). With all 32 entries in flops it came out at
# 1.25, against 1.20 with the smaller file, which left the routed tile at
# 66% and the global route short of tracks on two edges. The register
# file's four gates an entry took synthesis from 2,859 to 2,933 um2, and
# 1.22 keeps the outline of 92.448 x 64.260 um, which the top places.
set growth 1.22
set utilization 0.64
set utilization_band 0.04
set aspect 1.45
set aspect_max 1.5
set core_margin 1.08
set site asap7sc7p5t

# Register file fence, on the west side
set fence_name regfile
set fence_prefix u_regfile.*

# Pins, by edge and from where the top nets come from
set pin_edges {
  west  {bcast_data* cap_en* cap_addr*}
  south {task_* cfg_* clk rst_n scan_en scan_in* scan_out*}
  east  {res_*}
}
set pin_south_datapath {cfg_* task_hist* task_frac* task_row* task_clamp*}
set clock_pin clk
set pin_layers_horizontal {M4}
set pin_layers_vertical {M5}
set pin_spacing 0.096

# Routing layers, M1 to M5 with the power pins on M5
set signal_layers M2-M5
set clock_layers M4-M5
set top_signal_layer M5
set top_power_layer M5

# Power grid
# M5 straps 0.216 um wide: at 0.12 um the strap between its last feed from
# the top and the tile's edge gave 0.55% of drop at an activity of 0.2.
# Every 4.32 um rather than 5.4, because with the register file's 128
# gates the rails between two straps under a row of clock cells gave 0.52
# to 0.65%.
set rail_width 0.018
set strap_layer M5
set strap_width 0.216
set strap_spacing 0.072
set strap_pitch 4.32
set strap_offset 1.5

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Scan
set scan_domains {clk {0 1}}
set scan_first_stage *.meta
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 24

# Placement
set place_density 0.70
set slvt_share_max 0.32

# Clock tree
# SLVT buffers from the clk pin, which took the slowest register from 225
# to about 190 ps after the clk pin at SS
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_gate_cell ICGx8DC_ASAP7_75t_SL

# Repair after the tree
# The hold margin covers the few ps by which hold in the tile reads worse
# in flat timing across the hierarchy than alone.
set setup_margin 10
set hold_margin 8

# ECO on the routed database
set eco_setup_margin 0
set port_buffer BUFx2_ASAP7_75t_R
set eco_hold_margin 3

# Global route
set route_layer_adjustment {M2-M5 0.25}

# Fill
# Fillers must match the implant of their neighbours, so every Vt has its own
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Spares
# Groups of 18 RVT cells, 1% of the tile's cells: a 3 by 3 grid east of
# the fence and three in the fence's west part. The fence's groups are
# placed after global placement. Fixed before it, anywhere in the fence,
# they cost 6.5% more wire at global route and 40% more overflowing
# GCells, and detailed routing left 42 to 111 markers in the fence.
set spare_group {
  TIELOx1_ASAP7_75t_R 1 TIEHIx1_ASAP7_75t_R 1 INVx2_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1
  NAND2x1_ASAP7_75t_R 1 NOR2x1_ASAP7_75t_R 1 AND2x2_ASAP7_75t_R 1 OR2x2_ASAP7_75t_R 1
  AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 AO21x1_ASAP7_75t_R 1 OA21x2_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 2 ICGx1_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_search 20.0
set spare_groups 12
set spare_min_gap 8.0
set spare_reach 30.0
set spare_layout tile
set spare_east_grid {3 3}
set spare_fence_heights {0.2 0.5 0.8}
set spare_fence_across 0.2
set spare_late_areas {fence}
set spare_late_search 8.0
