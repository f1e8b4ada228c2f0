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

# Straps beside the SRAMs
# The rows between a macro's halo and the core's last strap before it are
# fed from that strap alone. Where the stretch is over half a strap pitch,
# a strap pair just outside the halo feeds its far end. Without it, the
# logic in front of the history banks' pins, up to 5.4 um from the last
# strap, was the worst point of the top's drop.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$inst getName] [[$inst getMaster] getName] \
      {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]]
  }
}

# Width of free rows beyond a macro's halo, from its edge x towards step
# (-1 west, +1 east) beside its span y0 to y1, up to the next macro's halo
# or the core's edge
proc free_rows {x step y0 y1} {
  set limit [expr {$step < 0 ? $::core_x0 : $::core_x1}]
  foreach item $::macro_boxes {
    lassign $item name master other_x0 other_y0 other_x1 other_y1
    if {$other_y1 + $::macro_halo <= $y0 || $other_y0 - $::macro_halo >= $y1} {
      continue
    }
    if {$step < 0 && $other_x1 <= $x} {
      set limit [expr {max($limit, $other_x1 + $::macro_halo)}]
    } elseif {$step > 0 && $other_x0 >= $x} {
      set limit [expr {min($limit, $other_x0 - $::macro_halo)}]
    }
  }
  expr {max(0.0, $step * ($limit - $x) - $::macro_halo)}
}

set extra_straps {}
foreach item $macro_boxes {
  lassign $item name master x0 y0 x1 y1
  if {![string match fake* $master]} {
    continue
  }
  foreach step {-1 1} {
    set side [expr {$step < 0 ? $x0 : $x1}]
    set edge [expr {$side + $step * $macro_halo}]
    if {[free_rows $side $step $y0 $y1] < $strap_pitch / 2} {
      continue
    }
    # A pair's first strap is centred offset plus a whole number of pitches
    # from the core's edge, and the pair reaches past that centre by below
    # to the west and above to the east
    set below [expr {$strap_width / 2}]
    set above [expr {$pair_width - $below}]
    if {$step < 0} {
      set last [expr {$core_x0 + $strap_offset + $strap_pitch * floor(($edge - $above - $core_x0 - $strap_offset) / $strap_pitch)}]
      set stretch [expr {$edge - $last - $above}]
      set centre [expr {$edge - $strap_clearance - $above}]
    } else {
      set last [expr {$core_x0 + $strap_offset + $strap_pitch * ceil(($edge + $below - $core_x0 - $strap_offset) / $strap_pitch)}]
      set stretch [expr {$last - $below - $edge}]
      set centre [expr {$edge + $strap_clearance + $below}]
    }
    if {$stretch > $strap_pitch / 2} {
      lappend extra_straps [expr {0.001 * round(1000 * $centre)}]
    }
  }
}
set kept {}
foreach centre [lsort -real $extra_straps] {
  if {![llength $kept] || $centre - [lindex $kept end] > 2 * $pair_width} {
    lappend kept $centre
  }
}
set extra_straps $kept
foreach centre $extra_straps {
  add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch [expr {$core_x1 - $core_x0}] -offset [expr {$centre - $core_x0}] -number_of_straps 2
}
puts "pdn: [llength $extra_straps] strap pairs beside the SRAMs"

# Tiles
# The halo keeps the channels' M5 straps and their via stacks off the tile
# edges, where the tiles' pins need every M5 track
define_pdn_grid -name tile -macro -cells fru_tile -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid tile -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_max_rows

pdngen

save_stage
