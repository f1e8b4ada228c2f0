# Hard-macro views of the routed top: Liberty for one corner a session,
# and the LEF in the slow session

source flow/load.tcl
set corner $::env(CORNER)
read_libraries $corner
read_db $::env(INPUT)

# Timing of the routed top
# The view is written from the parasitics that go out with it. It is timed
# in the flow's own mode, as the tile's views are, so that scan_en and the
# scan ports keep their arcs. The integrator picks the mode by holding
# scan_en. Note that the scan_en arcs are far longer than a core period,
# which only the shift mode allows.
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_constraints extracted
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design}_$corner $::env(OUTPUT)_$corner.lib

# The LEF, once
if {$corner eq "slow"} {
  # Supply pins on M8 and M9
  # The die's VDD and VSS pins hold the M9 straps alone. The M8 straps are
  # added to the same port in this session only, so that the abstract shows
  # the whole grid that the top owns.
  set block [ord::get_db_block]
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    set net [$block findNet $name]
    if {$bterm eq "NULL" || $net eq "NULL" || ![llength [$bterm getBPins]]} {
      error "handoff views: no supply pin $name"
    }
    set pin [lindex [$bterm getBPins] 0]
    set straps 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
        set layer [$box getTechLayer]
        if {[$layer getName] ne "M8"} continue
        odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr straps
      }
    }
    if {$straps == 0} {
      error "handoff views: $name has no M8 strap"
    }
    puts "$name: $straps M8 straps added to the pin"
  }

  # Abstract
  # The writer blocks every layer in use over the whole die. Above the top
  # signal layer only the grid belongs to the top, so those blockages are
  # dropped and the straps stand as the supply pins.
  set whole $::env(OUTPUT).whole.lef
  write_abstract_lef -bloat_occupied_layers $whole

  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
  set open_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
      lappend open_layers [$layer getName]
    }
  }

  set input [open $whole]
  set lines [split [read $input] \n]
  close $input
  set section ""
  set skip 0
  set kept {}
  set dropped {}
  foreach line $lines {
    set words [regexp -inline -all {\S+} $line]
    set first [lindex $words 0]
    if {$first eq "OBS"} {
      set section OBS
    } elseif {$section eq "OBS" && $first eq "END"} {
      set section ""
      set skip 0
    } elseif {$section eq "OBS" && $first eq "LAYER"} {
      set skip [expr {[lindex $words 1] in $open_layers}]
      if {$skip} {
        lappend dropped [lindex $words 1]
      }
    }
    if {!$skip} {
      lappend kept $line
    }
  }
  set output [open $::env(OUTPUT).lef w]
  puts -nonewline $output [join $kept \n]
  close $output
  file delete $whole
  puts "blockages dropped on: [lsort -unique $dropped]"
}
