# Libraries, design and constraints of one level, shared by every stage

set level $::env(LEVEL)
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
source flow/$level.tcl

# Cells that no stage may add: no scan twin, or poor pin access
set dont_use_cells {*DFFHQx4* *DFFLQx4* *DFFASRHQNx1* *x1p*_ASAP7* *xp*_ASAP7* DHL* DLL*}

proc liberty_files {corner} {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  set files {}
  foreach vt {R L SL} {
    foreach group [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz OA_${vt}VT_${tag}_nldm_211120.lib.gz SEQ_${vt}VT_${tag}_nldm_220123.lib SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz] {
      lappend files $::platform/lib/NLDM/asap7sc7p5t_$group
    }
  }
  return $files
}

proc read_libraries {corner} {
  foreach file [liberty_files $corner] {
    read_liberty $file
  }
  foreach file $::macro_libs {
    read_liberty [string map [list CORNER $corner] $file]
  }
}

proc read_lefs {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach file $::macro_lefs {
    read_lef $file
  }
}

# Timing set-up after the design is in: wire values, constraints, cells
proc read_constraints {} {
  source $::platform/setRC.tcl
  read_sdc constraints/$::level.sdc
  set_dont_use $::dont_use_cells
}

proc load_stage {} {
  set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
  read_libraries $corner
  read_db $::env(INPUT)
  read_constraints
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {} {
  write_db $::env(OUTPUT).odb
  write_def $::env(OUTPUT).def
}

proc report_stage {} {
  report_design_area
  report_worst_slack -max -digits 1
  report_tns -digits 1
}
