# Port buffers, electrical repair and setup repair on the placed design

source flow/load.tcl
load_stage

# Port buffers
# Every port that switches gets a buffer of its own, so that the logic
# behind it never sees the outside load or driver
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
report_stage

save_stage
