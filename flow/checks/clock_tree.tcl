# Slew, skew and insertion delay of a level's clock trees, one corner a session

source flow/load.tcl
set corner $::env(CORNER)
read_libraries $corner
read_db $::env(INPUT)
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_constraints
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
if {[info exists ::env(CLOCK_CASE)] && $::env(CLOCK_CASE) ne ""} {
  source $::env(CLOCK_CASE)
}
set results $::env(OUTPUT)

# Targets in ps, derived from the core period in doc/verification.rst.
# The tile's registers must sit within the skew that its port budgets
# allow round the top's own.
set period 740.7
set slew_max [expr {0.10 * $period}]
set skew_max [expr {0.05 * $period}]
set insertion_max [expr {[dict get {fru_tile 0.20 karshi_fru 0.40} $level] * $period}]
set balance_max 20.0
set clocks [dict get {fru_tile clk karshi_fru {clk pclk}} $level]

# Pins of the tree, from the database's clock nets
set tree_pins {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend tree_pins {*}[get_pins -quiet -of_objects [sta::db_to_sta_net $net]]
  }
}
if {![llength $tree_pins]} {
  error "clock tree: no clock nets in $::env(INPUT)"
}
set tile_cell [expr {$level eq "karshi_fru" ? $tile_master : ""}]

set lines {}
set passed 1
set sink_latency {}
foreach clock_name $clocks {
  set clock [get_clocks $clock_name]

  # Sinks: registers and SRAMs, not clock gates or tiles
  set sinks {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $tile_cell} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $output is_clock]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend sinks $pin
    }
  }
  set tile_pins {}
  if {$tile_cell ne "" && $clock_name eq "clk"} {
    foreach cell [get_cells -filter "ref_name == $tile_cell" *] {
      lappend tile_pins [get_pins -of_objects $cell -filter "name == clk"]
    }
    if {[llength $tile_pins] != [tcl::mathop::* {*}$tile_grid]} {
      error "clock tree: found [llength $tile_pins] tiles"
    }
  }
  if {![llength $sinks]} {
    error "clock tree: $clock_name reaches no register"
  }

  # Latency of the rising edge at each sink, late side
  set latencies [lmap pin $sinks {get_property $pin arrival_max_rise}]
  foreach value $latencies {
    if {![string is double -strict $value]} {
      error "clock tree: $clock_name has a sink without an arrival"
    }
  }
  set latest [tcl::mathfunc::max {*}$latencies]
  set earliest [tcl::mathfunc::min {*}$latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set skew [expr {$latest - $earliest}]
  dict set sink_latency $clock_name [list mean $mean latest $latest]

  # Slew at every pin of the tree, from the port to the sinks
  set slew 0.0
  set slew_pin ""
  set counted 0
  foreach pin $tree_pins {
    if {$clock_name ni [lmap other [get_property $pin clocks] {get_name $other}]} {
      continue
    }
    incr counted
    set here [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {![string is double -strict $here]} {
      error "clock tree: no slew at [get_full_name $pin]"
    }
    if {$here > $slew} {
      set slew $here
      set slew_pin [get_full_name $pin]
    }
  }

  set ok [expr {$slew <= $slew_max && $skew <= $skew_max && $latest <= $insertion_max}]
  set passed [expr {$passed && $ok}]
  lappend lines [format "%s  %s %s: insertion %.1f to %.1f ps (at most %.1f), skew %.1f ps (at most %.1f), slew %.1f ps at %s (at most %.1f), %d sinks, %d tree pins" \
    [expr {$ok ? "PASS" : "FAIL"}] $clock_name $corner $earliest $latest $insertion_max $skew $skew_max $slew $slew_pin $slew_max [llength $sinks] $counted]

  # Tiles at the top: each tile's pin plus the tile's own mean insertion
  # against the top's mean, and the tile's latest register against the
  # insertion target
  if {[llength $tile_pins]} {
    set file [open $::env(TILE_RESULT)]
    set tile_result [dict get [read $file] clk]
    close $file
    set worst_offset 0.0
    set deepest 0.0
    foreach pin $tile_pins {
      set arrival [get_property $pin arrival_max_rise]
      set offset [expr {$arrival + [dict get $tile_result mean] - $mean}]
      if {abs($offset) >= abs($worst_offset)} {
        set worst_offset $offset
        set worst_tile [get_full_name [get_cells -of_objects $pin]]
      }
      set deepest [expr {max($deepest, $arrival + [dict get $tile_result latest])}]
    }
    set ok [expr {abs($worst_offset) <= $balance_max && $deepest <= $insertion_max}]
    set passed [expr {$passed && $ok}]
    lappend lines [format "%s  %s %s: tile registers %+.1f ps from the top's mean at %s (at most %.1f), insertion to them %.1f ps (at most %.1f), %d tiles" \
      [expr {$ok ? "PASS" : "FAIL"}] $clock_name $corner $worst_offset $worst_tile $balance_max $deepest $insertion_max [llength $tile_pins]]
  }
}

set file [open $results w]
puts $file $sink_latency
close $file
foreach line $lines {
  puts $line
}
puts [format "%s  clock tree %s %s" [expr {$passed ? "PASS" : "FAIL"}] $level $corner]
if {!$passed} {
  exit 1
}
