# Synthesis of one level with gatesyn, run from the repository root as
#   gatesyn tools/synth.tcl
# The make include passes the level through the environment.

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# Slow corner of every Vt, the standard cells first because the first
# file sets the units (ps, fF), the macros' Liberty last.
set cell_libs {}
foreach vt {R L SL} {
  foreach group {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib SIMPLE_${vt}VT_SS_nldm_211120.lib.gz} {
    lappend cell_libs $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
read_liberty {*}$cell_libs
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(SYNTH_MACRO_LEFS) {
  read_lef -library $lef
}
set_wire_rc -signal -layers {M2 M3}

# Cells
# DFFHQx4 and the set-reset flop have no scan twin, and the flow swaps
# every other flop for its scan flop after the floorplan, so the scan
# flops stay out of synthesis. The tiny cells stay out for pin access.
set_dont_use [list *DFFHQx4* *DFFLQx4* *DFFASRHQNx1* SDF* *x1p*_ASAP7* *xp*_ASAP7* DHL* DLL*]

# Registers
# Every register of the RTL stays under its own name and polarity, so
# that the sign-off check on RTL registers and equivalence can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set rtl_options [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)

# Modules whose cells the floorplan fences by name keep their border, and
# the flat netlist names their cells with the instance path
foreach module $::env(SYNTH_KEEP) {
  set_keep_hierarchy $module
}
link_design $top

# Clock gates
# The RTL instantiates its ICG cells behind fru_clock_gate. Hold them all,
# also those whose enable is constant, which synthesis would remove.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $gates]} {
  set_dont_touch $gates
}
puts "clock gates held: [llength $gates]"

# Tie cells of the RTL
# The metal revision's tie cells stay as instantiated, with their outputs
# read as signals, so that a metal change can swap one for its twin.
set ties [get_cells -hierarchical -filter "ref_name =~ TIE*" *]
if {[llength $ties]} {
  set_dont_touch $ties
}
puts "tie cells held: [llength $ties]"

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The stages guide the equivalence check and leave the netlist as it is
synthesize -effort $::env(SYNTH_EFFORT) -stages $out.stages

report_results > $out.results.txt
report_cell_usage -flat > $out.cells.txt
report_checks -path_count 20 > $out.paths.txt
write_netlist -flat -paths $out.v
