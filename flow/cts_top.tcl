# karshi_fru clock tree to the tiles' clk pins and the top's registers,
# the SRAMs hung on the register tree, then setup and hold repair on
# propagated clocks at the slow and fast corners

source flow/load.tcl
load_stage -corners

set block [ord::get_db_block]

# SRAM clock pins off the tree
# Built with the SRAMs as sinks, the tree puts them on a macro branch of
# their own that comes out well ahead of the register branches, which
# costs hold buffers at every SRAM input. They are taken off here and
# joined to the nearest register leaf after the tree is built.
set held {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq $tile_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $sram_clock_pins && [$iterm getNet] ne "NULL"} {
      lappend held [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $held] SRAM clock pins held off the tree"

# Tree
# The tiles' clk pins are sinks with the insertion delay that the routed
# tile's views give, so the top's registers are balanced against the
# tiles' own registers.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}[tool_options tree]
report_clock_skew -digits 1

# SRAM clock pins on the register tree
# Each pin goes beside the nearest leaf of its own clock's tree that drives
# register clock pins: the strongest clock buffer, on the leaf buffer's
# input, drives the clock pins of one SRAM alone. Shared by the SRAMs of
# one leaf, a buffer drove up to 60 um of wire and left 116 ps of slew at
# the farthest SRAM's pin. On the leaf itself, the SRAMs' pins
# slowed its registers' clock edges to 190 ps.
proc center {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc register_leaves {root} {
  set leaves {}
  set queue [list $root]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^SDF} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

set leaves_of {}
set sram_nets {}
foreach item $held {
  lassign $item iterm net
  set name [$net getName]
  if {![dict exists $leaves_of $name]} {
    dict set leaves_of $name [register_leaves $net]
  }
  lassign [center $iterm] x y
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves_of $name] {
    foreach other [$leaf getITerms] {
      if {[$other isOutputSignal]} {
        lassign [center $other] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf under $name for [[$iterm getInst] getName]"
  }
  set leaf_name [$best getName]
  set sram_key "$leaf_name [[$iterm getInst] getName]"
  if {![dict exists $sram_nets $sram_key]} {
    foreach other [$best getITerms] {
      if {[$other isOutputSignal]} {
        set leaf_buffer [$other getInst]
      }
    }
    set copy_name "sram_clock_[dict size $sram_nets]"
    set copy [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers end]] $copy_name]
    $copy setLocation {*}[center $iterm]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    set copy_net [odb::dbNet_create $block "${copy_name}_net"]
    $copy_net setSigType CLOCK
    [$copy findITerm Y] connect $copy_net
    dict set sram_nets $sram_key $copy_net
  }
  $iterm connect [dict get $sram_nets $sram_key]
  puts [format "cts: %s/%s beside %s, driver %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    $leaf_name [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# Constraints again, now on the built tree
set ::clock_tree_built 1
set_tree_mode
read_constraints placement
set_propagated_clock [all_clocks]
report_stage

# Repair
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1
report_stage
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $::env(OUTPUT).paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $::env(OUTPUT).hold.txt

save_stage
