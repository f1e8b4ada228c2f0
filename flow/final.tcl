# Final database, netlist, parasitics and timing of a routed level

source flow/load.tcl
read_corner_libraries
read_db $::env(INPUT)

# Database and netlist
# Both are written before extraction, which drops the router's patches.
# Taps and fillers carry no logic and stay out of the netlist.
save_stage
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $::env(OUTPUT).v

# Parasitics, then the constraints on the built tree
set ::clock_tree_built 1
set_tree_mode
extract_corners $::env(OUTPUT) {slow typical fast} {slow fast}
read_constraints extracted
set_propagated_clock [all_clocks]

# Timing
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Reports, headed by the worst slack of each group and corner
set paths $::env(OUTPUT).paths.txt
set holds $::env(OUTPUT).hold.txt
file delete $paths $holds
foreach corner {slow fast} {
  foreach {file delay} [list $paths max $holds min] {
    set channel [open $file a]
    puts $channel "$corner corner"
    close $channel
    report_checks -path_delay $delay -corner $corner -format slack_only -digits 1 >> $file
  }
}
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 >> $paths
report_checks -path_delay max -corner fast -group_path_count 1 -digits 1 >> $paths
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $holds
report_checks -path_delay min -corner slow -group_path_count 1 -digits 1 >> $holds
report_cell_usage > $::env(OUTPUT).cells.txt
