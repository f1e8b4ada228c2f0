# Estimated parasitics of a placed level, until it is routed

source flow/load.tcl
read_libraries slow
read_db $::env(INPUT)
source $platform/setRC.tcl

estimate_parasitics -placement -spef_file $::env(OUTPUT)
