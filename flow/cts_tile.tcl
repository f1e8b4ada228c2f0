# fru_tile clock tree from the clk pin, then setup and hold repair on
# propagated clocks at the slow and fast corners

source flow/load.tcl
load_stage -corners

# Tree
# One tree from the clk pin through the 41 clock gates. The layout tool's
# bound on skew keeps the port registers near the mean arrival that the
# port budgets count from.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}[tool_options tree]
report_clock_skew -digits 1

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
