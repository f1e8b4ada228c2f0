# Abstract of the tile for the top: LEF once, Liberty for one corner a
# session, since with several corners loaded every view would get the
# slow clock-to-output

source flow/load.tcl
set corner $::env(CORNER)
read_libraries $corner
read_db $::env(INPUT)
read_constraints
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $::env(OUTPUT)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT).lef
}
