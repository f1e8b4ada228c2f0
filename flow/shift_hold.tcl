# Hold repair of the shift paths in the shift mode, behind the tree

source flow/load.tcl
read_corner_libraries
read_db $::env(INPUT)
set block [ord::get_db_block]

# Placed or routed
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Constraints in the shift mode
# The other stages behind the tree time the top in the functional mode.
# This session reads the SDC as sign-off's shift mode does, with scan_en
# at 1 and the tester's clock.
set ::clock_tree_built 1
set ::SIGNOFF_MODE shift
if {$routed} {
  extract_corners $::env(OUTPUT)_routed {slow fast} {slow fast}
  foreach corner {slow fast} {
    file delete $::env(OUTPUT)_routed_$corner.spef
  }
  read_constraints extracted
  set margin $shift_eco_hold_margin
} else {
  read_constraints placement
  set margin $shift_hold_margin
}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

proc shift_slacks {} {
  format "setup %.1f / %.1f ps, hold %.1f / %.1f ps at SS / FF" \
    [worst_slack -max -corner slow] [worst_slack -max -corner fast] \
    [worst_slack -min -corner slow] [worst_slack -min -corner fast]
}
puts "shift: before, [shift_slacks]"

# Shift paths only
# Every other hold end is timed in the functional mode too, where repair
# weighs it against setup. This session sees no functional setup, and
# left free on a placed top it resized 243 functional hold buffers and
# 25 port buffers, which cost 42 ps of setup in the functional mode.
# So only the scan inputs and outputs keep their hold checks here, and no
# cell that stands already may change.
set others {}
foreach end [find_timing_paths -path_delay min -slack_max $shift_hold_reach -group_path_count 1000000 -endpoint_path_count 1] {
  if {![regexp {(^|/)(SI|scan_in\[[0-9]+\]|scan_out\[[0-9]+\])$} [get_full_name [$end pin]]]} {
    lappend others [$end pin]
  }
}
if {[llength $others]} {
  set_false_path -hold -to $others
}
puts "shift: [llength $others] other hold ends set aside"
puts "shift: shift paths before, [shift_slacks]"

# Nothing to repair
# A database whose shift paths keep the margin is saved as it is, so that
# a routed one keeps its fillers and wires.
if {[worst_slack -min] >= $margin} {
  puts "shift: the shift paths keep the $margin ps margin, nothing repaired"
  save_stage
  exit
}

# Repair
# Setup in this mode is timed at the tester's clock, so only hold is
# repaired.
if {$routed} {
  remove_fillers
  global_route -start_incremental
}
set masters {}
set touchable {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend touchable $inst
  }
}
repair_timing -hold -hold_margin $margin
foreach inst $touchable {
  $inst setDoNotTouch 0
}

# Changes legalized
# Cells that stood before are locked, so the routes of the rest of the
# design hold.
set added {}
set resized 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    dict incr added $master
  } elseif {[dict get $masters $name] ne $master} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "shift: [tcl::mathop::+ 0 {*}[dict values $added]] cells added ($added), $resized resized"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Route
if {$routed} {
  global_route -end_incremental
  detailed_route -output_drc $::env(OUTPUT).drc.rpt -droute_end_iter 64 -verbose 1
  check_router_violations $::env(OUTPUT).drc.rpt
  filler_placement $fill_cells
  global_connect
}
check_placement -verbose

# Timing after
if {$routed} {
  extract_corners $::env(OUTPUT)_repaired {slow fast} {slow fast}
  foreach corner {slow fast} {
    file delete $::env(OUTPUT)_repaired_$corner.spef
  }
} else {
  estimate_parasitics -placement
}
puts "shift: shift paths after, [shift_slacks]"
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $::env(OUTPUT).hold.txt
report_checks -path_delay min -corner slow -group_path_count 1 -digits 1 >> $::env(OUTPUT).hold.txt

save_stage
