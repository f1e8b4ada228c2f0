# Spare cell groups of one pass: early, before global placement, or late,
# after it, for the areas that settings name in spare_late_areas

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc dbu {microns} {
  expr {round($microns * $::dbu)}
}

proc box_of {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc inside {inner outer} {
  lassign $inner ax0 ay0 ax1 ay1
  lassign $outer bx0 by0 bx1 by1
  expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}
}

# Sites
# Each site is {name x y area}, area being fence or outside: a group in
# the fence lies wholly inside it, any other wholly outside it.
set core [box_of [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set fence {}
if {[info exists fence_name]} {
  set region [$block findRegion $fence_name]
  set fence [box_of [lindex [$region getBoundaries] 0]]
}

set sites {}
switch $spare_layout {
  tile {
    lassign $fence fence_x0 fence_y0 fence_x1 fence_y1
    lassign $spare_east_grid columns rows
    set index 0
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$fence_x1 + ($core_x1 - $fence_x1) * ($column + 0.5) / $columns}]
        set y [expr {$core_y0 + ($core_y1 - $core_y0) * ($row + 0.5) / $rows}]
        lappend sites [list e$index $x $y outside]
        incr index
      }
    }
    set index 0
    foreach share $spare_fence_heights {
      set x [expr {$fence_x0 + ($fence_x1 - $fence_x0) * $spare_fence_across}]
      set y [expr {$core_y0 + ($core_y1 - $core_y0) * $share}]
      lappend sites [list f$index $x $y fence]
      incr index
    }
  }
  top {
    # Tile grid
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $tile_master} {
        lassign [box_of [$inst getBBox]] x0 y0 x1 y1
        lappend xs $x0
        lappend ys $y0
        set tile_w [expr {$x1 - $x0}]
        set tile_h [expr {$y1 - $y0}]
      }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set grid_x0 [lindex $xs 0]
    set grid_y0 [lindex $ys 0]
    set grid_x1 [expr {[lindex $xs end] + $tile_w}]
    set grid_y1 [expr {[lindex $ys end] + $tile_h}]
    set channel_xs {}
    for {set c 0} {$c < [llength $xs] - 1} {incr c} {
      lappend channel_xs [expr {([lindex $xs $c] + $tile_w + [lindex $xs [expr {$c + 1}]]) / 2}]
    }
    set channel_ys {}
    for {set r 0} {$r < [llength $ys] - 1} {incr r} {
      lappend channel_ys [expr {([lindex $ys $r] + $tile_h + [lindex $ys [expr {$r + 1}]]) / 2}]
    }

    # Channel crossings and runs
    set index 0
    foreach x $channel_xs {
      foreach y $channel_ys {
        lappend sites [list x$index $x $y outside]
        incr index
      }
    }
    set index 0
    foreach x $channel_xs {
      foreach y $ys {
        lappend sites [list v$index $x [expr {$y + $tile_h / 2}] outside]
        incr index
      }
    }
    set index 0
    foreach x $xs {
      foreach y $channel_ys {
        lappend sites [list h$index [expr {$x + $tile_w / 2}] $y outside]
        incr index
      }
    }

    # Strips round the grid
    set south_top 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $tile_master} {
        lassign [box_of [$inst getBBox]] x0 y0 x1 y1
        if {$y1 < $grid_y0} {
          set south_top [expr {max($south_top, $y1)}]
        }
      }
    }
    set south_y [expr {($south_top + $grid_y0) / 2}]
    for {set i 0} {$i < $spare_south_count} {incr i} {
      lappend sites [list s$i [expr {$grid_x0 + ($grid_x1 - $grid_x0) * ($i + 0.5) / $spare_south_count}] $south_y outside]
    }
    set west_x [expr {$grid_x0 - [dbu $spare_west_inset]}]
    for {set i 0} {$i < $spare_west_count} {incr i} {
      lappend sites [list w$i $west_x [expr {$core_y0 + ($core_y1 - $core_y0) * ($i + 0.5) / $spare_west_count}] outside]
    }
    set north_y [expr {($grid_y1 + $core_y1) / 2}]
    for {set i 0} {$i < $spare_north_count} {incr i} {
      lappend sites [list n$i [expr {[lindex $xs $i] + $tile_w / 2}] $north_y outside]
    }
    set east_x [expr {($grid_x1 + $core_x1) / 2}]
    for {set i 0} {$i < $spare_east_count} {incr i} {
      lappend sites [list e$i $east_x [expr {$grid_y0 + ($grid_y1 - $grid_y0) * ($i + 0.5) / $spare_east_count}] outside]
    }

    # Units where late fixes are likeliest
    set index 0
    foreach point $spare_register_points {
      lassign $point x y
      lappend sites [list r$index [dbu $x] [dbu $y] outside]
      incr index
    }
    set index 0
    foreach y $channel_ys {
      lappend sites [list p$index [lindex $channel_xs $spare_plan_channel] [expr {$y + [dbu $spare_plan_offset]}] outside]
      incr index
    }
  }
  default {
    error "spares: no layout $spare_layout"
  }
}

# Sites that the settings move off a busy spot
if {[info exists spare_site_moves]} {
  set moved {}
  foreach site $sites {
    lassign $site name x y area
    if {[dict exists $spare_site_moves $name]} {
      lassign [dict get $spare_site_moves $name] dx dy
      set site [list $name [expr {$x + [dbu $dx]}] [expr {$y + [dbu $dy]}] $area]
    }
    lappend moved $site
  }
  set sites $moved
}

# Obstacles
# Macros and their blockages, and every cell placed so far (taps)
set all_obstacles {}
foreach blockage [$block getBlockages] {
  lappend all_obstacles [box_of [$blockage getBBox]]
}
# After global placement only fixed cells are obstacles. A late group goes
# where it covers the least area of placed cells, so that detailed
# placement moves as few of them as it can.
set placed_boxes {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  if {$spare_pass eq "early" || [$inst getPlacementStatus] ni {PLACED SUGGESTED}} {
    lappend all_obstacles [box_of [$inst getBBox]]
  } else {
    lappend placed_boxes [box_of [$inst getBBox]]
  }
}

# Rows by their bottom edge
set rows {}
foreach row [$block getRows] {
  lassign [box_of [$row getBBox]] x0 y0 x1 y1
  dict lappend rows $y0 [list $x0 $x1 [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
set site_width [dbu 0.054]

# Cells of a group, shared out over three rows of about equal width
set masters {}
foreach {name count} $spare_group {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  for {set i 0} {$i < $count} {incr i} {
    lappend masters $master
  }
}
set group_rows {{} {} {}}
set row_widths {0 0 0}
foreach master [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $masters] {
  set narrowest 0
  for {set r 1} {$r < 3} {incr r} {
    if {[lindex $row_widths $r] < [lindex $row_widths $narrowest]} {
      set narrowest $r
    }
  }
  lset group_rows $narrowest [concat [lindex $group_rows $narrowest] [list $master]]
  lset row_widths $narrowest [expr {[lindex $row_widths $narrowest] + [$master getWidth]}]
}

# Boxes of a group whose middle row starts at row index r and column x,
# or an empty list where a cell would leave a row or meet an obstacle
proc group_boxes {r x area {cells {}} {widths {}}} {
  if {![llength $cells]} {
    set cells $::group_rows
    set widths $::row_widths
  }
  set boxes {}
  set offsets {-1 0 1}
  if {[llength $cells] == 1} {
    set offsets {0}
  }
  foreach offset $offsets row_cells $cells row_width $widths {
    set index [expr {$r + $offset}]
    if {$index < 0 || $index >= [llength $::row_ys]} {
      return {}
    }
    set y [lindex $::row_ys $index]
    set start [expr {$x - $row_width / 2}]
    set segment {}
    foreach candidate [dict get $::rows $y] {
      lassign $candidate row_x0 row_x1
      if {$start >= $row_x0 && $start + $row_width <= $row_x1} {
        set segment $candidate
      }
    }
    if {![llength $segment]} {
      return {}
    }
    lassign $segment row_x0 row_x1 orient
    set cell_x [expr {$row_x0 + (($start - $row_x0) / $::site_width) * $::site_width}]
    foreach master $row_cells {
      set box [list $cell_x $y [expr {$cell_x + [$master getWidth]}] [expr {$y + $::row_height}]]
      if {[lindex $box 2] > $row_x1} {
        return {}
      }
      if {[llength $::fence]} {
        if {$area eq "fence" && ![inside $box $::fence]} {
          return {}
        }
        if {$area ne "fence" && [overlaps $box $::fence]} {
          return {}
        }
      }
      foreach obstacle $::obstacles {
        if {[overlaps $box $obstacle]} {
          return {}
        }
      }
      lappend boxes [list $master $box $orient]
      set cell_x [expr {$cell_x + [$master getWidth]}]
    }
  }
  return $boxes
}

# Nearest free place to a site, by rows and half-micron steps outwards
proc find_place {x y area {cells {}} {widths {}}} {
  set reach [dbu [expr {$::spare_search + 10}]]
  set ::obstacles {}
  foreach box $::all_obstacles {
    lassign $box x0 y0 x1 y1
    if {$x1 > $x - $reach && $x0 < $x + $reach && $y1 > $y - $reach && $y0 < $y + $reach} {
      lappend ::obstacles $box
    }
  }
  set best_r 0
  foreach index [lsearch -all -regexp $::row_ys .] {
    if {abs([lindex $::row_ys $index] - $y) < abs([lindex $::row_ys $best_r] - $y)} {
      set best_r $index
    }
  }
  # Area of placed cells in bins of one row by ten sites
  set bin_width [expr {10 * $::site_width}]
  set ::covered {}
  foreach box $::placed_boxes {
    lassign $box x0 y0 x1 y1
    if {$x1 <= $x - $reach || $x0 >= $x + $reach || $y1 <= $y - $reach || $y0 >= $y + $reach} {
      continue
    }
    for {set by [expr {$y0 / $::row_height}]} {$by * $::row_height < $y1} {incr by} {
      set overlap_y [expr {min($y1, ($by + 1) * $::row_height) - max($y0, $by * $::row_height)}]
      for {set bx [expr {$x0 / $bin_width}]} {$bx * $bin_width < $x1} {incr bx} {
        set overlap_x [expr {min($x1, ($bx + 1) * $bin_width) - max($x0, $bx * $bin_width)}]
        dict incr ::covered "$bx,$by" [expr {wide($overlap_x) * $overlap_y}]
      }
    }
  }

  set reach [dbu $::spare_search]
  if {[llength $::placed_boxes]} {
    set reach [dbu $::spare_late_search]
  }
  set step [dbu 0.54]
  set rows_reach [expr {$reach / $::row_height}]
  set found {}
  set found_cost 0
  for {set dr 0} {$dr <= $rows_reach} {incr dr} {
    foreach r [lsort -unique [list [expr {$best_r - $dr}] [expr {$best_r + $dr}]]] {
      if {$r < 1 || $r >= [llength $::row_ys] - 1} {
        continue
      }
      for {set dx 0} {$dx <= $reach} {incr dx $step} {
        foreach cx [lsort -unique [list [expr {$x - $dx}] [expr {$x + $dx}]]] {
          set distance [expr {abs($cx - $x) + abs([lindex $::row_ys $r] - $y)}]
          if {[llength $found] && $distance >= $found_cost} {
            continue
          }
          set boxes [group_boxes $r $cx $area $cells $widths]
          if {![llength $boxes]} {
            continue
          }
          # Covered area, in site areas, weighs ahead of distance
          set cost $distance
          if {[dict size $::covered]} {
            set area_covered 0
            foreach item $boxes {
              lassign [lindex $item 1] x0 y0 x1 y1
              set by [expr {$y0 / $::row_height}]
              for {set bx [expr {$x0 / $bin_width}]} {$bx * $bin_width < $x1} {incr bx} {
                if {[dict exists $::covered "$bx,$by"]} {
                  incr area_covered [dict get $::covered "$bx,$by"]
                }
              }
            }
            set cost [expr {$distance + $area_covered / $::row_height * 10000 / $::site_width}]
          }
          if {![llength $found] || $cost < $found_cost} {
            set found $boxes
            set found_cost $cost
          }
        }
      }
    }
  }
  return $found
}

# Groups
set tie_master [$db findMaster $spare_tie]
set late_areas [expr {[info exists spare_late_areas] ? $spare_late_areas : {}}]
set placed 0
foreach site $sites {
  lassign $site name x y area
  if {($area in $late_areas) != ($spare_pass eq "late")} {
    continue
  }
  set x [expr {round($x)}]
  set y [expr {round($y)}]
  set boxes [find_place $x $y $area]
  if {![llength $boxes]} {
    error [format "spares: no free place within %.1f um of site %s (%.2f, %.2f)" $spare_search $name \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }

  set tie_net [odb::dbNet_create $block spare_${name}_tie]
  set index 0
  foreach item $boxes {
    lassign $item master box orient
    set inst [odb::dbInst_create $block $master [format "spare_%s_%02d" $name $index]]
    $inst setOrient $orient
    $inst setLocation [lindex $box 0] [lindex $box 1]
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      } elseif {$master eq $tie_master} {
        $iterm connect $tie_net
      }
    }
    if {$area eq "fence"} {
      [$block findGroup $fence_name] addInst $inst
    }
    $inst setDoNotTouch 1
    lappend all_obstacles $box
    incr index
    incr placed
  }
  $tie_net setDoNotTouch 1
  set centre_x 0
  set centre_y 0
  foreach item $boxes {
    lassign [lindex $item 1] x0 y0 x1 y1
    incr centre_x [expr {($x0 + $x1) / 2}]
    incr centre_y [expr {($y0 + $y1) / 2}]
  }
  puts [format "spare group %s: %d cells at %.2f %.2f, %.2f um from its site" $name [llength $boxes] \
    [expr {double($centre_x) / [llength $boxes] / $dbu}] [expr {double($centre_y) / [llength $boxes] / $dbu}] \
    [expr {hypot($centre_x / [llength $boxes] - $x, $centre_y / [llength $boxes] - $y) / $dbu}]]
}
puts "spares, $spare_pass pass: $placed cells"

# Metal revision
# Each bit's tie-low cell and its unused tie-high twin abut in one row, so
# that a metal change moves the bit's net from one output pin to the
# other. Both are held, with their nets, from here on.
if {[info exists spare_metal_pattern] && $spare_pass eq "early"} {
  set pairs {}
  foreach inst [$block getInsts] {
    if {[regexp "^$spare_metal_pattern\\.u_(lo|hi)\$" [$inst getName] -> bit side]} {
      dict set pairs $bit $side $inst
    }
  }
  if {[dict size $pairs] != $spare_metal_bits} {
    error "spares: [dict size $pairs] metal revision bits found, not $spare_metal_bits"
  }
  lassign $spare_metal_point x y
  set x [dbu $x]
  set y [dbu $y]
  foreach bit [lsort -integer [dict keys $pairs]] {
    if {![dict exists $pairs $bit lo] || ![dict exists $pairs $bit hi]} {
      error "spares: metal revision bit $bit lacks a tie cell"
    }
    set lo [dict get $pairs $bit lo]
    set hi [dict get $pairs $bit hi]
    set row [list [$lo getMaster] [$hi getMaster]]
    set width [expr {[[$lo getMaster] getWidth] + [[$hi getMaster] getWidth]}]
    set boxes [find_place $x $y outside [list $row] [list $width]]
    if {![llength $boxes]} {
      error "spares: no free place for metal revision bit $bit"
    }
    foreach inst [list $lo $hi] item $boxes {
      lassign $item master box orient
      $inst setOrient $orient
      $inst setLocation [lindex $box 0] [lindex $box 1]
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
      lappend all_obstacles $box
    }
    lassign [lindex $boxes 0 1] x0 y0
    puts [format "metal revision bit %s: tie pair at %.3f %.3f" $bit [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
  }
}
