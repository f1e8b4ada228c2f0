# karshi_fru taps and power grid: M1 and M2 rails and M5 straps for the
# top's cells, an M8 and M9 mesh over everything, M5 to M7 straps over the
# SRAMs, and via stacks from the mesh down to the tiles' M5 pins

source flow/load.tcl
load_stage

# Taps, with rows cut round the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid and mesh
# The deck wants wider via spacing than pdngen's default between M8 and
# M9, hence the cut pitch.
# The via stacks from M5 up to the M8 mesh: the deck wants 45 nm between
# V6 cuts, against the 34 nm of pdngen's default pitch, and M6 shapes no
# more than 0.64 um tall, against the 1.57 um of a stack under a whole
# 1.6 um M8 strap. Hence a 78 nm cut pitch and at most 7 rows of cuts.
set stack_cut_pitch 0.078
set stack_max_rows 7
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset [expr {$mesh_pitch / 2}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset [expr {$mesh_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_max_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs
# Their rails are M4. M5 to M7 straps over each macro carry them up to
# the mesh, with the wider cut pitch that the deck wants from M6 to M7.
# The macro grid's halo keeps the core's M5 straps off the macros' edges.
# A strap 0.2 um from a pin edge left the router no room for the pins'
# vias. Rows beside a macro still meet a core strap every 5.4 um.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeregfile_128x64} -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid sram -layer M6 -width $macro_strap_width -spacing $strap_spacing -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_stripe -grid sram -layer M7 -width $macro_strap_width -spacing $strap_spacing -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid sram -layers {M7 M8}

# Tiles
# The halo keeps the channels' M5 straps and their via stacks off the tile
# edges, where the tiles' pins need every M5 track
define_pdn_grid -name tile -macro -cells fru_tile -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid tile -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_max_rows

pdngen

save_stage
