# Spare cell groups among the registers of the units that a fix would touch

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock port behind a register's clock pin, through clock gates
proc clock_port_of {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL" || [$driver findITerm CLK] eq "NULL"} {
      return ""
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return ""
}

# Groups of a unit, by k-means over its cells' centres
# The centres start from equal slices along the unit's wider spread, so the
# split is the same from run to run.
proc unit_clusters {points count} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set size [llength $sorted]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    set slice [lrange $sorted [expr {$index * $size / $count}] [expr {($index + 1) * $size / $count - 1}]]
    lappend centres [list [expr {[tcl::mathop::+ {*}[lmap point $slice {lindex $point 0}]] / double([llength $slice])}] \
      [expr {[tcl::mathop::+ {*}[lmap point $slice {lindex $point 1}]] / double([llength $slice])}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    array unset members
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance Inf
      for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $centres $index] cx cy
        set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      lappend members($best) $point
    }
    set moved {}
    for {set index 0} {$index < $count} {incr index} {
      if {![info exists members($index)]} {
        lappend moved [lindex $centres $index]
        continue
      }
      set group $members($index)
      lappend moved [list [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / double([llength $group])}] \
        [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group])}]]
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  set clusters {}
  for {set index 0} {$index < $count} {incr index} {
    if {[info exists members($index)]} {
      lappend clusters [list [lindex $centres $index] $members($index)]
    }
  }
  return $clusters
}

# Rows and what already stands in them
# Taps and macros are fixed, and the pin channels' soft blockages are kept
# free of logic. Cells of global placement are not legal yet, so detailed
# placement moves them off the spare cells.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Nearest free stretch of a row to a point, as {cost x y orient}, or {}
proc free_stretch {row x y width taken} {
  global row_height
  lassign $row row_y row_left row_right orient site
  set spans {}
  foreach box $taken {
    lassign $box x1 y1 x2 y2
    if {$y1 < $row_y + $row_height && $y2 > $row_y} {
      lappend spans [list $x1 $x2]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  set gaps {}
  set cursor $row_left
  foreach span $spans {
    lassign $span x1 x2
    if {$x1 > $cursor} {
      lappend gaps [list $cursor [expr {min($x1, $row_right)}]]
    }
    set cursor [expr {max($cursor, $x2)}]
    if {$cursor >= $row_right} {
      break
    }
  }
  if {$cursor < $row_right} {
    lappend gaps [list $cursor $row_right]
  }
  set best {}
  foreach gap $gaps {
    lassign $gap left right
    set left [expr {$row_left + (($left - $row_left + $site - 1) / $site) * $site}]
    set right [expr {$row_left + (($right - $row_left) / $site) * $site}]
    if {$right - $left < $width} {
      continue
    }
    set start [expr {$row_left + round(double($x - $width / 2 - $row_left) / $site) * $site}]
    set start [expr {min(max($start, $left), $right - $width)}]
    set cost [expr {abs($start + $width / 2 - $x) + abs($row_y + $row_height / 2 - $y)}]
    if {![llength $best] || $cost < [lindex $best 0]} {
      set best [list $cost $start $row_y $orient]
    }
  }
  return $best
}

# Group cells and their width
set tie_master [$db findMaster $spare_tie_cell]
set group_masters [list $tie_master]
foreach cell $spare_cells {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "spare_cells: no master $cell"
  }
  lappend group_masters $master
}
set group_width 0
foreach master $group_masters {
  incr group_width [$master getWidth]
}
set group_area 0.0
foreach master $group_masters {
  set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc short_name {master} {
  regexp {^([A-Z0-9]+?)(x[0-9p]+|xp[0-9]+)_} [$master getName] -> name
  return [string tolower $name]
}

set group_count 0
foreach {unit pattern count} $spare_units {
  set points {}
  set domains {}
  foreach cell [get_cells -quiet $pattern] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lappend points [concat [centre_of $inst] [list $inst]]
  }
  if {[llength $points] < $count} {
    error "spare_cells: $pattern finds [llength $points] cells for $count groups"
  }

  set group_index 0
  foreach cluster [unit_clusters $points $count] {
    lassign $cluster centre members
    lassign $centre cx cy

    # Anchor: the unit's cell nearest the middle of its group, which lies
    # among the unit's logic even where the middle falls on a macro
    set anchor {}
    set anchor_distance Inf
    foreach point $members {
      lassign $point x y inst
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance < $anchor_distance} {
        set anchor $point
        set anchor_distance $distance
      }
    }
    lassign $anchor ax ay

    # The flops' clocks: the net of the unit's register nearest the anchor,
    # and the root net of that register's clock port
    set clock_net NULL
    set by_distance [lmap point $members {concat $point [expr {abs([lindex $point 0] - $ax) + abs([lindex $point 1] - $ay)}]}]
    foreach point [lsort -real -index 3 $by_distance] {
      set inst [lindex $point 2]
      set clock_pin [$inst findITerm CLK]
      if {[[$inst getMaster] isSequential] && $clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
        set clock_net [$clock_pin getNet]
        set clock_port [clock_port_of $inst]
        break
      }
    }
    if {$clock_net eq "NULL"} {
      error "spare_cells: no register of $unit has a clock"
    }
    if {$clock_port eq ""} {
      error "spare_cells: the clock of [$inst getName] comes from no clock port"
    }
    set root_net [[$block findBTerm $clock_port] getNet]

    set reach [expr {40 * $row_height}]
    set nearby {}
    foreach box $taken {
      if {[lindex $box 3] > $ay - $reach - $row_height && [lindex $box 1] < $ay + $reach + $row_height} {
        lappend nearby $box
      }
    }
    set spot {}
    foreach row $rows {
      if {abs([lindex $row 0] - $ay) > $reach} {
        continue
      }
      set stretch [free_stretch $row $ax $ay $group_width $nearby]
      if {[llength $stretch] && (![llength $spot] || [lindex $stretch 0] < [lindex $spot 0])} {
        set spot $stretch
      }
    }
    if {![llength $spot]} {
      error "spare_cells: no room for a group of $unit near ([expr {$ax / $dbu}], [expr {$ay / $dbu}])"
    }
    lassign $spot cost x y orient
    lappend taken [list $x $y [expr {$x + $group_width}] [expr {$y + $row_height}]]

    set group spare_${unit}_${group_index}
    incr group_index

    # Cells side by side, the tie cell first
    # They stand on legal sites and are FIRM, which detailed placement and
    # every later stage work round, so they are never moved.
    set tie_net [odb::dbNet_create $block ${group}_tie]
    set kinds {}
    set cursor $x
    set cells {}
    foreach master $group_masters {
      set kind [short_name $master]
      dict incr kinds $kind
      set inst [odb::dbInst_create $block $master ${group}_${kind}_[expr {[dict get $kinds $kind] - 1}]]
      $inst setOrient $orient
      $inst setLocation $cursor $y
      $inst setPlacementStatus FIRM
      incr cursor [$master getWidth]
      lappend cells $inst
    }
    set flop_nets [list $clock_net $root_net]
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$inst getMaster] eq $tie_master && [$iterm isOutputSignal]} {
          $iterm connect $tie_net
        } elseif {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "CLOCK"} {
          set flop_nets [lassign $flop_nets net]
          $iterm connect $net
        } elseif {[$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
    }

    # Kept from repair and resizing
    # The flops are left free, because the tree builder must connect their
    # clock pins to leaves and stops on a dont_touch instance. They have no
    # timing path, so no repair reaches them.
    $tie_net setDoNotTouch 1
    foreach inst $cells {
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
    }

    puts [format "spare_cells: %s near %s at (%.3f, %.3f) um, %d cells, %.3f um2, clock %s (nets %s and %s), %.1f um from the unit's cell %s" \
      $group $pattern [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $cells] $group_area $clock_port \
      [$clock_net getName] [$root_net getName] [expr {double($cost) / $dbu}] [[lindex $anchor 2] getName]]
    incr group_count
  }
}
global_connect
puts [format "spare_cells: %d groups, %d cells, %.2f um2" $group_count [expr {$group_count * [llength $group_masters]}] \
  [expr {$group_count * $group_area}]]
