# Detailed placement and the placed design's timing

source flow/load.tcl
load_stage

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $::env(OUTPUT).paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(OUTPUT).hold.txt
report_stage
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_cell_usage > $::env(OUTPUT).cells.txt

save_stage
