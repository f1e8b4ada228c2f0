# Flat timing of the top and its tiles, one corner and mode a session

set ::env(LEVEL) karshi_fru
source flow/load.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set report $::env(REPORT)

# Libraries
# No LEF is read, so the design links from Liberty alone. The tile's
# abstract Liberty stays out, because its netlist takes the tile's place.
foreach file [liberty_files $corner] {
  read_liberty $file
}
foreach file $::env(MACRO_LIBS) {
  read_liberty $file
}

# Netlists
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $design

# Parasitics
# The tile's file is read once for every copy, under the copy's path. A
# file name may hold CORNER for the corner's own file.
read_spef [string map [list CORNER $corner] $::env(TOP_SPEF)]
set tiles [get_cells -filter "ref_name == $tile_master" *]
if {[llength $tiles] != [tcl::mathop::* {*}$tile_grid]} {
  error "flat timing: found [llength $tiles] copies of $tile_master"
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] [string map [list CORNER $corner] $::env(TILE_SPEF)]
}

# Constraints
# After the tree the port budgets follow the mean clock arrival, as in
# sign-off, and the clocks are propagated
set ::SIGNOFF_MODE $mode
if {$::env(CLOCK_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$::env(CLOCK_TREE)} {
  set_propagated_clock [all_clocks]
}

# Paths
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report

# Verdict
# Drivers without parasitics are tie cells and unused outputs. Many more
# mean that a parasitics file does not belong to its netlist.
set cells [llength [get_cells -hierarchical -filter "is_hierarchical == false" *]]
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "flat timing: no parasitic annotation report"
}
if {$unannotated > 0.05 * $cells} {
  error "flat timing: $unannotated of $cells drivers have no parasitics"
}
set setup [worst_slack -max]
set hold [worst_slack -min]
foreach value [list $setup $hold] {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "flat timing: no constrained path ($setup, $hold)"
  }
}
set verdict [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}]
puts [format "%s  flat timing %s %s: setup %+.1f ps, hold %+.1f ps, %d cells, %d drivers without parasitics" \
  $verdict $mode $corner $setup $hold $cells $unannotated]
if {$verdict ne "PASS"} {
  exit 1
}
