# Shift-mode timing of the final top, on the parasitics of the final stage

source flow/load.tcl
read_corner_libraries
read_db $::env(INPUT)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(PARASITICS)_$corner.spef
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE shift
read_constraints extracted
set_propagated_clock [all_clocks]

# Timing
foreach corner {slow fast} {
  puts [format "shift %s: setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

set holds $::env(OUTPUT).hold.txt
file delete $holds
foreach corner {fast slow} {
  report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 >> $holds
}
