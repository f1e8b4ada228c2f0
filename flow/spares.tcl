# Spare cell groups, placed and fixed before global placement

source flow/load.tcl
load_stage

set spare_pass early
source flow/spare_groups.tcl

# Supplies of the new cells
global_connect

save_stage
