# fru_tile constraints, in ps and fF

# Mode
# Sign-off names the mode. Without it we are in the flow, which leaves
# scan_en free so that the shift paths through scan muxes and clock gates
# get hold repair at the core clock.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "fru_tile.sdc: unknown mode $mode"
}

# Core clock
if {$mode eq "shift"} {
  set period 10000.0
} else {
  set period 740.7
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
# func: scan_en is 0 in functional operation
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
# shift: scan_en is held at 1 while the tester shifts the chains
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
# The abstract's timing views are written without driving cells, because
# write_timing_model would count the clock port's driver into every arc.
if {![info exists ::env(FRU_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets
# Every input comes from a top register on the far side of the die and
# every output goes to a top register, so the top keeps 300 ps of each
# input cycle and 520 ps of each output cycle. The earliest input is the
# top's scan flop clock to output, 33 ps at the fast corner, taken as 20
# (doc/floorplan.rst).
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set other_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_in* [get_name $port]]} {
    lappend other_inputs $port
  }
}
set other_outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_name $port]]} {
    lappend other_outputs $port
  }
}

set_input_delay {*}$core -min 20 $other_inputs
set_input_delay {*}$core -max 300 $other_inputs
set_output_delay {*}$core -min 0 $other_outputs
set_output_delay {*}$core -max 520 $other_outputs

# Test
if {$mode eq "shift"} {
  set_input_delay {*}$core -min 20 $scan_inputs
  set_input_delay {*}$core -max 3000 $scan_inputs
  set_output_delay {*}$core -min 0 $scan_outputs
  set_output_delay {*}$core -max 3000 $scan_outputs
} else {
  set_input_delay {*}$core -min 20 $scan_inputs
  set_input_delay {*}$core -max 300 $scan_inputs
  set_output_delay {*}$core -min 0 $scan_outputs
  set_output_delay {*}$core -max 520 $scan_outputs
}
