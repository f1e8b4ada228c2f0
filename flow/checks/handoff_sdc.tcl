# A hand-off SDC read on the final netlist, with every object found

set before [info globals]
source flow/load.tcl
set name "handoff sdc $design $::env(MODE)"

# Libraries and netlist
# No LEF is read, so the netlist links from Liberty alone, as it would in
# an integrator's timer.
foreach file [liberty_files [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]] {
  read_liberty $file
}
foreach file $::env(MACRO_LIBS) {
  read_liberty $file
}
read_verilog $::env(NETLIST)
link_design $design

# A clean slate for the SDC
# Our settings, the mode and the tree flag are taken away, so a file that
# still leans on one of them fails here and not at the integrator.
foreach variable [info globals] {
  if {$variable ni $before && $variable ni {before name}} {
    unset ::$variable
  }
}
foreach variable {SIGNOFF_MODE FRU_VIEWS} {
  unset -nocomplain ::env($variable)
}

# Read, keeping every message
set sdc $::env(SDC)
if {![file exists $sdc]} {
  puts "FAIL  $name: no file $sdc"
  exit 1
}
set messages ""
set failed [catch {with_output_to_variable messages {read_sdc $sdc}} error]
set problems {}
if {$failed} {
  lappend problems "read_sdc stopped: $error"
}
foreach line [split $messages \n] {
  if {[regexp {\[(WARNING|ERROR|CRITICAL)\s} $line] || [regexp {not found} $line]} {
    lappend problems [string trim $line]
  }
}

# Mode
# scan_en is held at 0 in the functional file and at 1 in the shift file
set channel [open $sdc]
set text [read $channel]
close $channel
set expected [dict get {func 0 shift 1} $::env(MODE)]
if {![regexp "\nset_case_analysis $expected \\\[get_ports \\\{?scan_en\\\}?\\\]" $text]} {
  lappend problems "no set_case_analysis $expected on scan_en"
}
if {![llength [all_clocks]]} {
  lappend problems "no clock"
}

# Verdict
if {[llength $problems]} {
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  puts "FAIL  $name: [llength $problems] problems reading $sdc"
  exit 1
}
set lines [llength [split [string trim $text] \n]]
puts "PASS  $name: $lines lines, [llength [all_clocks]] clocks, every object found"
