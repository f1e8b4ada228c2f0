# Scan chains stitched by location, and a buffer tree on scan_en

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Snake order: bands of 10 um from south to north, west to east in even
# bands and east to west in odd ones, so neighbours in a chain are close
proc snake_order {insts} {
  set band [expr {10 * $::dbu}]
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend order [lindex $item 3]
  }
  return $order
}

# Snake order by clock gate: the flops behind one gate stay together, in
# snake order, and the groups follow the snake order of their centres.
# Shift paths then run between flops of one gated branch, except where a
# chain passes from one group to the next.
proc gate_order {insts} {
  set groups {}
  foreach inst $insts {
    set gate ""
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [regexp {^ICG} [[[$other getInst] getMaster] getName]]} {
          set gate [[$other getInst] getName]
        }
      }
    }
    dict lappend groups $gate $inst
  }
  set keyed {}
  set band [expr {10 * $::dbu}]
  dict for {gate members} $groups {
    set x 0
    set y 0
    foreach inst $members {
      lassign [center $inst] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $gate]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend order {*}[snake_order [dict get $groups [lindex $item 2]]]
  }
  return $order
}

# The clock port that drives a pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set through [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set input [$inst findITerm $through]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc net_of_bterm {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# An output port gets the chain's last net. Whatever drove it before (the
# RTL's tie cell) is removed.
proc drive_output {name net} {
  set bterm [$::block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL" && $old ne $net} {
    $bterm disconnect
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^TIE} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

# A net that a tie cell drives is cut from the input pin, so the pin can
# join a chain
proc free_input {iterm} {
  set old [$iterm getNet]
  if {$old eq "NULL"} {
    return
  }
  $iterm disconnect
  set loads 0
  foreach other [$old getITerms] {
    if {![$other isOutputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$old getBTerms]] == 0} {
    foreach other [$old getITerms] {
      set inst [$other getInst]
      if {[regexp {^TIE} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
}

# Flops joined SI to QN in the order given, from net on; returns the net
# of the last QN
proc stitch_flops {flops net} {
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block "scan_q_[$flop getName]"]
      [$flop findITerm QN] connect $net
    }
  }
  return $net
}

# A flop's register name: no escapes, synthesis suffix or bit index
proc register_of {flop} {
  set name [regsub {\$.*$} [string map {\\ {}} [$flop getName]] {}]
  regsub {(\[\d+\])+$} $name {} name
  return $name
}

# Flops by clock port
# Spare flops stay off the chains, with their clocks held
set flops_by_clock {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net ne "NULL" && [string match spare_*_tie [$clock_net getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "scan_stitch: no clock port found for [$inst getName]"
  }
  dict lappend flops_by_clock $root $inst
}

set through_tiles [expr {[info exists scan_through_tiles] ? $scan_through_tiles : {}}]
# The tile's chain lengths come from the tile's own stitching
set tile_chain_length 0
if {[info exists tile_chains]} {
  set report [open $tile_chains]
  gets $report
  while {[gets $report line] >= 0} {
    set tile_chain_length [expr {max($tile_chain_length, [lindex $line 2])}]
  }
  close $report
}

set chain_report {}
dict for {clock chains} $scan_domains {
  if {![dict exists $flops_by_clock $clock]} {
    error "scan_stitch: no flops on $clock"
  }
  set flops [dict get $flops_by_clock $clock]
  dict unset flops_by_clock $clock

  # Chain ends at the ports
  # Where the settings ask for it, each chain starts on the free flop
  # nearest its scan_in pin and ends on the one nearest its scan_out pin,
  # so that the ports' own paths stay short however far the chain runs. A
  # synchronizer's first stage ends no chain.
  set ends {}
  if {[info exists scan_ends_at_ports] && $scan_ends_at_ports} {
    foreach chain $chains {
      foreach {port end} [list "scan_in\[$chain\]" head "scan_out\[$chain\]" tail] {
        set box [[$block findBTerm $port] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best -1
        set best_distance 0
        set index 0
        foreach flop $flops {
          if {[string match $scan_first_stage [register_of $flop]]} {
            incr index
            continue
          }
          lassign [center $flop] flop_x flop_y
          set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
          if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
          incr index
        }
        dict set ends $chain $end [lindex $flops $best]
        set flops [lreplace $flops $best $best]
      }
    }
  }
  if {[info exists scan_order_by_gate] && $scan_order_by_gate} {
    set flops [gate_order $flops]
  } else {
    set flops [snake_order $flops]
  }

  # Share the flops so that chains through a tile, which carry the tile's
  # two chains already, come out about as long as the others
  set offsets {}
  foreach chain $chains {
    dict set offsets $chain [expr {[dict exists $through_tiles $chain] ? 2 * $tile_chain_length : 0}]
  }
  set total [expr {[llength $flops] + [tcl::mathop::+ {*}[dict values $offsets]]}]
  set target [expr {double($total) / [llength $chains]}]
  set shares {}
  set given 0
  set open 0
  foreach chain $chains {
    set share [expr {max(0, int(round($target - [dict get $offsets $chain])))}]
    dict set shares $chain $share
    incr given $share
  }
  # Rounding leftovers go to the last chain, shortfalls come off it
  set last [lindex $chains end]
  dict set shares $last [expr {[dict get $shares $last] + [llength $flops] - $given}]

  set next 0
  foreach chain $chains {
    set share [dict get $shares $chain]
    set members [lrange $flops $next [expr {$next + $share - 1}]]
    incr next $share

    set net [net_of_bterm "scan_in\[$chain\]"]
    set count 0
    if {[dict exists $ends $chain]} {
      set net [stitch_flops [list [dict get $ends $chain head]] $net]
      incr count
    }

    # A chain through a tile starts and ends on the top's own flops, half
    # of its share on each side, so that neither the port nor the tile's
    # scan pins see a path across the die in one cycle
    set after $members
    if {[dict exists $through_tiles $chain]} {
      set half [expr {[llength $members] / 2}]
      set net [stitch_flops [lrange $members 0 [expr {$half - 1}]] $net]
      incr count $half
      set after [lrange $members $half end]
    }

    # Through the tile's own chains, then the rest of the top's flops
    if {[dict exists $through_tiles $chain]} {
      set tile [$block findInst [string map {[ \\[ ] \\]} [dict get $through_tiles $chain]]]
      if {$tile eq "NULL"} {
        set tile [$block findInst [dict get $through_tiles $chain]]
      }
      if {$tile eq "NULL"} {
        error "scan_stitch: no tile [dict get $through_tiles $chain]"
      }
      foreach part {0 1} {
        set input [$tile findITerm "scan_in\[$part\]"]
        free_input $input
        $input connect $net
        set output [$tile findITerm "scan_out\[$part\]"]
        set net [$output getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "scan_tile_[$tile getName]_$part"]
          $output connect $net
        }
        incr count $tile_chain_length
      }
    }

    set net [stitch_flops $after $net]
    incr count [llength $after]
    if {[dict exists $ends $chain]} {
      set net [stitch_flops [list [dict get $ends $chain tail]] $net]
      incr count
    }
    drive_output "scan_out\[$chain\]" $net
    lappend chain_report [list $chain $clock $count]
  }
}
if {[dict size $flops_by_clock]} {
  error "scan_stitch: flops on clocks without chains: [dict keys $flops_by_clock]"
}

set report [open $::env(OUTPUT).chains.txt w]
puts $report "chain clock length"
foreach item $chain_report {
  puts $report [join $item " "]
}
close $report
puts "scan_stitch: [join $chain_report {, }]"

# scan_en tree
# Sinks are cut into snake-ordered groups of scan_enable_fanout, each
# under a buffer at its centre, level by level until the port drives few
# enough.
set buffer_master [$db findMaster $scan_enable_buffer]
set root_net [net_of_bterm scan_en]
set sinks {}
foreach iterm [$root_net getITerms] {
  lappend sinks $iterm
}
set level 0
while {[llength $sinks] > $scan_enable_fanout} {
  set by_inst {}
  foreach iterm $sinks {
    dict set by_inst [[$iterm getInst] getName] $iterm
  }
  set ordered {}
  foreach inst [snake_order [lmap iterm $sinks {$iterm getInst}]] {
    lappend ordered [dict get $by_inst [$inst getName]]
  }
  set drivers {}
  for {set first 0} {$first < [llength $ordered]} {incr first $scan_enable_fanout} {
    set group [lrange $ordered $first [expr {$first + $scan_enable_fanout - 1}]]
    set name "scan_en_tree_${level}_[llength $drivers]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    set x 0
    set y 0
    foreach iterm $group {
      lassign [center [$iterm getInst]] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $root_net
    lappend drivers [$buffer findITerm A]
  }
  set sinks $drivers
  incr level
}
puts "scan_en tree: $level levels"
