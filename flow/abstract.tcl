# Abstract of the tile for the top: LEF once, Liberty for one corner a
# session, since with several corners loaded every view would get the
# slow clock-to-output

source flow/load.tcl
set corner $::env(CORNER)
read_libraries $corner
read_db $::env(INPUT)

# A routed tile gives its views from its own tree and extracted wires,
# a placed one from ideal clocks and estimates
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set ::clock_tree_built 1
  extract_corners $::env(OUTPUT) [list $corner] {}
  read_constraints extracted
  set_propagated_clock [all_clocks]
} else {
  read_constraints
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner $::env(OUTPUT)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT).lef
}
