# Timing ECO on the routed database: repair against extracted parasitics,
# then an incremental route of what changed

source flow/load.tcl
read_corner_libraries
read_db $::env(INPUT)
set ::clock_tree_built 1
set_tree_mode
extract_corners $::env(OUTPUT)_routed {slow fast} {slow fast}
# Once read, the parasitics are not needed again, and at the top they
# take 200 MB a corner
foreach corner {slow fast} {
  file delete $::env(OUTPUT)_routed_$corner.spef
}
read_constraints extracted
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
report_stage
report_worst_slack -min -digits 1

# Repair
# Cells that repair left as they were are locked while the new and resized
# ones are legalized, so the routes of the rest of the design hold.
set block [ord::get_db_block]
remove_fillers
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Port buffers
# Repair before routing can take out the buffer that a port got at
# placement and leave logic on the port. Each such port gets a buffer
# again, kept from repair by dont_touch.
set rebuffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set is_buffer [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]
    if {([$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal]) && !$is_buffer} {
      set bare 1
    }
  }
  if {$bare} {
    set buffer [insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    incr rebuffered
  }
}
puts "eco: $rebuffered ports buffered again"

repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [llength $locked]}] cells free to move"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

# Route
detailed_route -output_drc $::env(OUTPUT).drc.rpt -droute_end_iter 64 -verbose 1
check_router_violations $::env(OUTPUT).drc.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose

# Threshold swaps
# Paths that still miss the margin after the route get faster threshold
# flavours of their cells. The flavours share one footprint and one set of
# pin shapes, so no wire moves. A swap stays only where it gains setup at
# the path's end and the hold slack through the cell keeps its margin.
# Sign-off's own extraction read the top's worst path 1 ps worse than this
# one, hence the setup margin.
set swap_setup_margin 5.0
set swap_hold_margin 8.0

# The master of the next faster flavour, or "" if none fits
proc faster_master {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem vt]} {
    return ""
  }
  foreach flavour [lrange {L SL} [expr {$vt eq "R" ? 0 : 1}] end] {
    set next [[ord::get_db] findMaster ${stem}$flavour]
    if {$next ne "NULL" && [$next getWidth] == [$master getWidth]
        && [$next getHeight] == [$master getHeight]} {
      lappend faster $next
    }
  }
  # Fastest first
  return [lreverse [expr {[info exists faster] ? $faster : {}}]]
}

# Worst hold slack (ps) through the output pins of an instance
proc output_hold_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc swap_thresholds {setup_margin hold_margin} {
  set swapped 0
  set tried {}
  for {set round 0} {$round < 8} {incr round} {
    set ends [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      break
    }
    set progress 0
    foreach end $ends {
      set end_pin [get_full_name [$end pin]]
      foreach pin [lreverse [[$end path] pins]] {
        if {[get_property [get_pins -quiet $end_pin] slack_max] >= $setup_margin} {
          break
        }
        set inst [get_cells -quiet -of_objects $pin]
        if {$inst eq "" || [get_property $pin direction] ne "output"} {
          continue
        }
        set name [get_full_name $inst]
        set db_inst [[ord::get_db_block] findInst $name]
        if {$db_inst eq "NULL" || $name in $tried || [$db_inst isDoNotTouch]} {
          continue
        }
        lappend tried $name
        set out_net [$db_inst findITerm [lindex [split [get_full_name $pin] /] end]]
        if {[[$out_net getNet] getSigType] eq "CLOCK"} {
          continue
        }
        set master [$db_inst getMaster]
        set before [get_property [get_pins $end_pin] slack_max]
        set hold_before [output_hold_slack $inst]
        foreach next [faster_master $master] {
          $db_inst swapMaster $next
          set after [get_property [get_pins $end_pin] slack_max]
          set hold_after [output_hold_slack $inst]
          if {$after > $before && $hold_after >= min($hold_margin, $hold_before)} {
            puts "swap: $name [$master getName] -> [$next getName], $end_pin [format %.1f $before] -> [format %.1f $after] ps, hold [format %.1f $hold_after] ps"
            incr swapped
            set progress 1
            break
          }
          $db_inst swapMaster $master
        }
      }
    }
    if {!$progress} {
      break
    }
  }
  puts "swap: $swapped cells to a faster flavour"
}

extract_corners $::env(OUTPUT)_swap {slow fast} {slow fast}
foreach corner {slow fast} {
  file delete $::env(OUTPUT)_swap_$corner.spef
}
swap_thresholds $swap_setup_margin $swap_hold_margin

report_stage
report_worst_slack -min -digits 1
save_stage
