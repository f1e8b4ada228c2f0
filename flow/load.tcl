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

# Timing set-up after the design is in: wire values, parasitics,
# constraints, cells. Behind a built tree the SDC counts the port delays
# from the mean clock arrival, so the parasitics must be in before it is
# read, and it is read once a session.
proc read_constraints {{parasitics none}} {
  source $::platform/setRC.tcl
  if {$parasitics eq "placement"} {
    estimate_parasitics -placement
  }
  read_sdc constraints/$::level.sdc
  set_dont_use $::dont_use_cells
}

# Both timing corners in one session, so that repair sees setup at slow and
# hold at fast
proc read_corner_libraries {} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach file [liberty_files $corner] {
      read_liberty -corner $corner $file
    }
    foreach file $::macro_libs {
      read_liberty -corner $corner [string map [list CORNER $corner] $file]
    }
  }
}

# The timing mode behind a built tree, where the level's settings name one
# (tree_mode), as the SDC reads it
proc set_tree_mode {} {
  if {[info exists ::tree_mode]} {
    set ::SIGNOFF_MODE $::tree_mode
  }
}

# load_stage ?-corners? ?-tree?
# With -tree the clocks are propagated and the SDC is read on placement
# estimates, in the level's tree mode.
proc load_stage {args} {
  if {"-corners" in $args} {
    read_corner_libraries
  } else {
    read_libraries [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
  }
  read_db $::env(INPUT)
  if {"-tree" in $args} {
    set ::clock_tree_built 1
    set_tree_mode
    read_constraints placement
    set_propagated_clock [all_clocks]
  } else {
    read_constraints
  }
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Parasitics of a routed level by the kit's extraction rules, written as
# PREFIX_CORNER.spef for each corner named and read back for the corners
# loaded in the session (none: the first file, in a session of one corner).
# The kit has one set of rules, so every corner gets the same contents.
proc extract_corners {prefix written loaded} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  foreach corner $written {
    write_spef ${prefix}_$corner.spef
  }
  if {![llength $loaded]} {
    read_spef ${prefix}_[lindex $written 0].spef
  }
  foreach corner $loaded {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# Options of the layout tool's own that the make include passes in, such
# as bounds on the clock tree
proc tool_options {name} {
  set variable LAYOUT_[string toupper $name]_OPTIONS
  if {[info exists ::env(${variable}_$::level)]} {
    return $::env(${variable}_$::level)
  }
  expr {[info exists ::env($variable)] ? $::env($variable) : ""}
}

# Markers that detailed routing left, from its report
proc router_violations {report} {
  set count 0
  if {[file exists $report]} {
    set channel [open $report]
    foreach line [split [read $channel] \n] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr count
      }
    }
    close $channel
  }
  return $count
}

# Any marker left stops the flow
proc check_router_violations {report} {
  set count 0
  if {[file exists $report]} {
    set channel [open $report]
    foreach line [split [read $channel] \n] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr count
      }
    }
    close $channel
  }
  if {$count > 0} {
    error "$count router violations left, see $report"
  }
  puts "router violations: 0"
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
