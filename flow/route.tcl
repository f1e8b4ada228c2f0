# Detailed route, antenna check and fill

source flow/load.tcl
load_stage -corners -tree

# Route
detailed_route -output_drc $::env(OUTPUT).drc.rpt -droute_end_iter 64 -verbose 1

# A second call goes on from the first one's wires. The router stops once
# its count no longer falls, and in the tile's register file, under the M5
# straps, that left a few dozen markers that a second call cleared.
set left [router_violations $::env(OUTPUT).drc.rpt]
if {$left > 0} {
  puts "route: $left violations left, routing again"
  detailed_route -output_drc $::env(OUTPUT).drc.rpt -droute_end_iter 64 -verbose 1
}
check_router_violations $::env(OUTPUT).drc.rpt

# Antennas
# The router cures antennas at the end of its run. The kit's LEF has no
# antenna rules, so a count above zero here means a rule came from
# elsewhere and must be looked at.
set antennas [check_antennas -report_file $::env(OUTPUT).antenna.rpt]
if {$antennas > 0} {
  error "route: $antennas antenna violations"
}

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage
