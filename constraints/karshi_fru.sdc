# karshi_fru constraints, in ps and fF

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
  error "karshi_fru.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "shift"} {
  set core_period 10000.0
} else {
  set core_period 740.7
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 10000.0 [get_ports pclk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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
# The SRAMs have a typical view only, so they get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# Drivers and loads
# The hand-off timing views are written without driving cells, because
# write_timing_model would count the clock ports' driver into every arc.
if {![info exists ::env(FRU_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets, counted from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

proc inputs_of {pattern} {
  get_ports -filter "direction == input" $pattern
}
proc outputs_of {pattern} {
  get_ports -filter "direction == output" $pattern
}

# West: sample stream
set_input_delay {*}$core -min 0 [inputs_of s_smp_*]
set_input_delay {*}$core -max 300 [inputs_of s_smp_*]
set_output_delay {*}$core -min 0 [outputs_of s_smp_*]
set_output_delay {*}$core -max 300 [outputs_of s_smp_*]

# West: history prefetch
set_input_delay {*}$core -min 0 [inputs_of s_hpf_*]
set_input_delay {*}$core -max 330 [inputs_of s_hpf_*]
set_output_delay {*}$core -min 0 [outputs_of s_hpf_*]
set_output_delay {*}$core -max 330 [outputs_of s_hpf_*]

# East: pixels
set_input_delay {*}$core -min 0 [inputs_of m_pix_*]
set_input_delay {*}$core -max 370 [inputs_of m_pix_*]
set_output_delay {*}$core -min 0 [outputs_of m_pix_*]
set_output_delay {*}$core -max 370 [outputs_of m_pix_*]

# East: history write-back
set_input_delay {*}$core -min 0 [inputs_of m_hwb_*]
set_input_delay {*}$core -max 300 [inputs_of m_hwb_*]
set_output_delay {*}$core -min 0 [outputs_of m_hwb_*]
set_output_delay {*}$core -max 300 [outputs_of m_hwb_*]

# South: APB
set_input_delay {*}$apb -min 0 [inputs_of apb_*]
set_input_delay {*}$apb -max 4000 [inputs_of apb_*]
set_output_delay {*}$apb -min 0 [outputs_of apb_*]
set_output_delay {*}$apb -max 4000 [outputs_of apb_*]

# South: test
# Chain 15 holds the pclk registers and the other fifteen the clk
# registers (doc/floorplan.rst, Scan). The flow times scan_en from the
# clock edge, so that its tree is built to reach every scan mux in time.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
if {$mode eq "shift"} {
  set_input_delay {*}$core -min 0 [get_ports scan_en]
  set_input_delay {*}$core -max 3000 [get_ports scan_en]
  set_input_delay {*}$core -min 0 $core_scan_in
  set_input_delay {*}$core -max 3000 $core_scan_in
  set_output_delay {*}$core -min 0 $core_scan_out
  set_output_delay {*}$core -max 3000 $core_scan_out
  set_input_delay {*}$apb -min 0 [get_ports {scan_in[15]}]
  set_input_delay {*}$apb -max 3000 [get_ports {scan_in[15]}]
  set_output_delay {*}$apb -min 0 [get_ports {scan_out[15]}]
  set_output_delay {*}$apb -max 3000 [get_ports {scan_out[15]}]
} else {
  set_input_delay {*}$core -min 0 [get_ports scan_en]
  set_input_delay {*}$core -max 0 [get_ports scan_en]
  set_input_delay {*}$core -min 0 $core_scan_in
  set_input_delay {*}$core -max 300 $core_scan_in
  set_output_delay {*}$core -min 0 $core_scan_out
  set_output_delay {*}$core -max 300 $core_scan_out
  set_input_delay {*}$apb -min 0 [get_ports {scan_in[15]}]
  set_input_delay {*}$apb -max 4000 [get_ports {scan_in[15]}]
  set_output_delay {*}$apb -min 0 [get_ports {scan_out[15]}]
  set_output_delay {*}$apb -max 4000 [get_ports {scan_out[15]}]
}

# Asynchronous resets
# rst_n and presetn only enter the two-flop reset synchronizers, in both
# domains, so a wire bound of one core period serves and hold is moot.
set_max_delay 740.7 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The synchronizers' first stage takes any arrival, so no hold check
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between clk and pclk
# Settings cross only as the held transfer set under the request and
# acknowledge handshake, status only through synchronizers, so each
# crossing is bounded to one core period without a hold check.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# clk to pclk goes through synchronizers and held values only
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# pclk to clk is the held transfer set and the request synchronizer
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The transfer set is held while the core samples it, so no hold check
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
