# Netlist of a stage as Verilog, for equivalence with the RTL. The taps
# carry no logic and stay out.

source flow/load.tcl
read_libraries slow
read_db $::env(INPUT)

write_verilog -remove_cells [list $tap_cell] $::env(OUTPUT).v
