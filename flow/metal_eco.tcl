# Metal-only change on a routed level, by the change's own edit script

source flow/load.tcl
load_stage -corners -tree
set block [ord::get_db_block]
set start [clock milliseconds]

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc net_pins {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

proc net_wires {} {
  set wires {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set box [$wire getBBox]
      dict set wires [$net getName] [list [$wire getLength] [$wire count] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $wires
}

# Every cell, fill and spares included, keeps its master, place and
# orientation
proc check_cells {before when} {
  set after [cell_places]
  set faults {added {} removed {} moved {} resized {}}
  dict for {name place} $after {
    if {![dict exists $before $name]} {
      dict lappend faults added $name
    } elseif {[lindex $place 0] ne [lindex [dict get $before $name] 0]} {
      dict lappend faults resized $name
    } elseif {$place ne [dict get $before $name]} {
      dict lappend faults moved $name
    }
  }
  dict for {name place} $before {
    if {![dict exists $after $name]} {
      dict lappend faults removed $name
    }
  }
  set count 0
  set text {}
  dict for {kind names} $faults {
    incr count [llength $names]
    lappend text "[llength $names] $kind"
    if {[llength $names]} {
      puts "metal eco: $kind [lrange $names 0 9]"
    }
  }
  if {$count} {
    puts "FAIL  metal eco: cells changed $when ([join $text {, }])"
    error "metal eco: not a metal-only change"
  }
  puts "metal eco: [dict size $after] cells kept $when"
}

# Rewiring
# Spares, their tie nets and the metal revision's tie pairs are
# dont_touch, which odb holds against any change of connection, so the
# hold is lifted for the change and put back after it.
proc held_objects {objects} {
  set held {}
  foreach object $objects {
    if {$object ne "NULL"} {
      lappend held $object [$object isDoNotTouch]
      $object setDoNotTouch 0
    }
  }
  return $held
}

proc restore_held {held} {
  foreach {object value} $held {
    $object setDoNotTouch $value
  }
}

proc pin_of {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal eco: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "metal eco: $inst_name has no pin $pin_name"
  }
  return $iterm
}

# eco_connect INSTANCE PIN NET joins the pin to the net, made if it is new
proc eco_connect {inst_name pin_name net_name} {
  set block [ord::get_db_block]
  set iterm [pin_of $inst_name $pin_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    puts "metal eco: new net $net_name"
  }
  if {[$iterm getNet] eq $net} {
    return
  }
  set held [held_objects [list [$iterm getInst] [$iterm getNet] $net]]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  restore_held $held
  puts "metal eco: $inst_name/$pin_name to $net_name"
}

# eco_disconnect INSTANCE PIN leaves the pin open
proc eco_disconnect {inst_name pin_name} {
  set iterm [pin_of $inst_name $pin_name]
  if {[$iterm getNet] eq "NULL"} {
    return
  }
  set net_name [[$iterm getNet] getName]
  set held [held_objects [list [$iterm getInst] [$iterm getNet]]]
  $iterm disconnect
  restore_held $held
  puts "metal eco: $inst_name/$pin_name off $net_name"
}

set cells_before [cell_places]
set pins_before [net_pins]
set wires_before [net_wires]

# The change
global_route -start_incremental
source $::env(ECO_EDIT)
check_cells $cells_before "by the edit"

# Touched nets
set pins_after [net_pins]
set touched {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend touched $name
  }
}
if {![llength $touched]} {
  puts "FAIL  metal eco: the edit changed no connection"
  error "metal eco: nothing to route"
}

# A touched net with loads has exactly one driver, and one left with no
# pin goes. A driver alone is allowed, as on the unused output of a tie
# pair.
set faults 0
set removed 0
foreach name $touched {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers + $loads == 0} {
    puts "metal eco: net $name has no pin left and is removed"
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    incr removed
    continue
  }
  if {$drivers > 1 || ($loads > 0 && $drivers != 1)} {
    puts "metal eco: net $name has $drivers drivers and $loads loads"
    incr faults
  } elseif {$loads == 0} {
    puts "metal eco: net $name drives nothing"
  }
}
if {$faults} {
  puts "FAIL  metal eco: $faults of the touched nets have no single driver"
  error "metal eco: open or shorted nets"
}

# Route
# Only the touched nets lose their wires. The router then goes on from
# every other wire, and may move some of them to make way.
set destroyed 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "metal eco: [llength $touched] nets touched, $removed of them removed, $destroyed wires taken off"
global_route -end_incremental
detailed_route -output_drc $::env(OUTPUT).drc.rpt -droute_end_iter 64 -verbose 1
set left [router_violations $::env(OUTPUT).drc.rpt]
if {$left > 0} {
  puts "metal eco: $left violations left, routing again"
  detailed_route -output_drc $::env(OUTPUT).drc.rpt -droute_end_iter 64 -verbose 1
}
check_router_violations $::env(OUTPUT).drc.rpt

set antennas [check_antennas -report_file $::env(OUTPUT).antenna.rpt]
if {$antennas > 0} {
  error "metal eco: $antennas antenna violations"
}

# Fill stays as it was, so no filler is placed here
check_cells $cells_before "by the route"
check_placement -verbose

# Wires that the route changed
set wires_after [net_wires]
set rerouted 0
dict for {name shape} $wires_after {
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $shape} {
    incr rerouted
  }
}
puts [format "PASS  metal eco: metal only, %d nets touched, %d removed, %d rerouted, %.0f s" [llength $touched] \
  $removed $rerouted [expr {([clock milliseconds] - $start) / 1000.0}]]

save_stage
