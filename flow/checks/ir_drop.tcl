# Static drop of one level's grid, fed where its parent feeds it

source flow/load.tcl
set ::SIGNOFF_MODE func
read_libraries typical
read_db $::env(INPUT)
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results $::env(OUTPUT)

# Feed model and activity
# Each rail of the top has a bump every 25 um both ways, the VSS bumps half
# a pitch off the VDD ones. A tile is fed where the top's M8 straps cross
# its M5 straps, every mesh pitch along each strap.
set supply 0.7
set activity 0.2
set bump_pitch 25.0
set bump_size 10.0
set feed_pitch 8.1
set feed_size 1.6
set sram_power 0.006
if {[info exists ::env(IR_SETTINGS)] && $::env(IR_SETTINGS) ne ""} {
  source $::env(IR_SETTINGS)
}

# Limits, in percent of the supply
proc limit_of {level} {
  set file [open signoff/$level.limits.toml]
  set text [read $file]
  close $file
  if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} $text -> value]} {
    error "ir drop: no ir_drop_pct in signoff/$level.limits.toml"
  }
  return $value
}
set limit [limit_of $level]

# Resistance of M8 and M9
# The platform gives them none, which stops the analysis (PSM-0021). We
# take 8.4e-3 and 8.9e-3 kohm/um at minimum width, near sign-off's 0.01.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Power
# The SRAMs and, at the top, the tiles take their stated power in place of
# their Liberty's
estimate_parasitics -placement
set_power_activity -global -activity $activity
set_power_activity -input -activity $activity
if {$level eq "karshi_fru"} {
  set file [open $::env(TILE_RESULT)]
  set tile_result [read $file]
  close $file
  set tile_power [dict get $tile_result power_w]
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$level eq "karshi_fru" && $master eq $tile_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power $tile_power
  } elseif {[string match fake* $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $sram_power
  }
}

# Feed points on the net's own wires, one file a net
proc feed_points {net_name layer} {
  set boxes {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $::dbu}}]
      }
    }
  }
  if {![llength $boxes]} {
    error "ir drop: $net_name has no $layer straps"
  }
  set points {}
  if {$::level eq "fru_tile"} {
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      for {set y [expr {$y0 + min($::feed_pitch, $y1 - $y0) / 2}]} {$y < $y1} {set y [expr {$y + $::feed_pitch}]} {
        lappend points [list [expr {($x0 + $x1) / 2}] $y $::feed_size]
      }
    }
  } else {
    set die_x1 [expr {[[$::block getDieArea] xMax] / $::dbu}]
    set die_y1 [expr {[[$::block getDieArea] yMax] / $::dbu}]
    set shift [expr {$net_name eq "VSS" ? $::bump_pitch / 2 : 0.0}]
    for {set x [expr {$::bump_pitch / 4 + $shift}]} {$x < $die_x1} {set x [expr {$x + $::bump_pitch}]} {
      for {set y [expr {$::bump_pitch / 4 + $shift}]} {$y < $die_y1} {set y [expr {$y + $::bump_pitch}]} {
        set nearest [lindex [lsort -real -index 0 [lmap box $boxes {
          list [expr {abs(([lindex $box 0] + [lindex $box 2]) / 2 - $x)}] [expr {([lindex $box 0] + [lindex $box 2]) / 2}] [lindex $box 1] [lindex $box 3]
        }]] 0]
        lassign $nearest -> strap_x strap_y0 strap_y1
        if {$y > $strap_y0 && $y < $strap_y1} {
          lappend points [list $strap_x $y $::bump_size]
        }
      }
    }
  }
  return $points
}

# Drop of each rail
set top_layer [expr {$level eq "fru_tile" ? $strap_layer : "M9"}]
set worst 0.0
set lines {}
foreach net_name {VDD VSS} {
  set points [feed_points $net_name $top_layer]
  set volts [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set sources $results.$net_name.src
  set file [open $sources w]
  foreach point $points {
    puts $file [format "%.4f,%.4f,%.3f,%.4f" {*}$point $volts]
  }
  close $file
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  with_output_to_variable report {analyze_power_grid -net $net_name -vsrc $sources -voltage_file $results.$net_name.csv}
  puts $report
  if {![regexp -line {^Total power\s*:\s*(\S+)} $report -> power]} {
    error "ir drop: no total power for $net_name"
  }

  # Worst pin, and the worst tile pin at the top
  set file [open $results.$net_name.csv]
  gets $file
  set drop 0.0
  set tile_drop 0.0
  set tile_name ""
  set pins 0
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      error "ir drop: cannot read '$line' in $results.$net_name.csv"
    }
    set here [expr {abs([lindex $fields 5] - $volts)}]
    set drop [expr {max($drop, $here)}]
    incr pins
    set name [string map {\\ {}} [lindex $fields 0]]
    if {$level eq "karshi_fru" && [regexp "^$tile_pattern\$" $name] && $here >= $tile_drop} {
      set tile_drop $here
      set tile_name $name
    }
  }
  close $file
  if {!$pins || ($level eq "karshi_fru" && $tile_name eq "")} {
    error "ir drop: no pins or no tile on $net_name"
  }
  set percent [expr {100 * $drop / $supply}]
  set worst [expr {max($worst, $percent)}]
  dict set lines $net_name [list $percent [expr {100 * $tile_drop / $supply}] $tile_name [llength $points]]
  puts [format "%s %s: %.2f mV worst, %.3f%%, %d feed points, %d pins" $level $net_name [expr {1000 * $drop}] $percent [llength $points] $pins]
}

# Verdict
# At the top, the top's drop at each tile adds to the tile's own, and the
# sum is held to the two shares together
set file [open $results w]
puts $file [list power_w $power worst_pct $worst VDD_pct [lindex [dict get $lines VDD] 0] VSS_pct [lindex [dict get $lines VSS] 0]]
close $file
set passed [expr {$worst <= $limit}]
set summary [format "%s %.3f%% (at most %s)" $level $worst $limit]
if {$level eq "karshi_fru"} {
  set tile_limit [limit_of $tile_master]
  set stacked_limit [expr {$limit + $tile_limit}]
  set tile_worst [dict get $tile_result worst_pct]
  set stacked 0.0
  foreach net_name {VDD VSS} {
    lassign [dict get $lines $net_name] percent at_tile tile_name
    set sum [expr {$at_tile + [dict get $tile_result ${net_name}_pct]}]
    puts [format "%s stacked: %.3f%% at %s, top %.3f%% and tile %.3f%%" $net_name $sum $tile_name $at_tile [dict get $tile_result ${net_name}_pct]]
    if {$sum >= $stacked} {
      set stacked $sum
      set stacked_at "$net_name at $tile_name"
    }
  }
  set passed [expr {$passed && $tile_worst <= $tile_limit && $stacked <= $stacked_limit}]
  set summary [format "%s %.3f%% (at most %s), top %s, stacked %.3f%% %s (at most %s)" \
    $tile_master $tile_worst $tile_limit $summary $stacked $stacked_at $stacked_limit]
}
puts [format "%s  static drop %s, %.1f mW at %.2f V: %s" [expr {$passed ? "PASS" : "FAIL"}] $level [expr {1000 * $power}] $supply $summary]
if {!$passed} {
  exit 1
}
