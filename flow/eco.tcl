# Timing ECO on the routed database: repair against extracted parasitics,
# then an incremental route of what changed

source flow/load.tcl
read_corner_libraries
read_db $::env(INPUT)
set ::clock_tree_built 1
set_tree_mode
extract_corners $::env(OUTPUT)_routed {slow fast} {slow fast}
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

report_stage
report_worst_slack -min -digits 1
save_stage
