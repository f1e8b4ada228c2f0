# Electrical repair and setup repair on the placed design

source flow/load.tcl
load_stage

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
report_stage

save_stage
