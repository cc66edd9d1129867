# Layer use of a routed database: tracks, supply grid, signal wires and pins

source flow/settings.tcl
set database $::env(LAYERS_DATABASE)
set report_file $::env(LAYERS_REPORT)
set run $::env(LAYERS_RUN)
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set failures {}

proc fail {text} {
  lappend ::failures $text
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Layers that the plan gives the grid and the signals
# The rails stand on M1 and M2, and the straps on every layer that the
# settings give a strap width.
set grid_layers {M1 M2}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {[info exists [string tolower $name]_width] && $name ni $grid_layers} {
    lappend grid_layers $name
  }
}
set lowest [[$tech findLayer $min_routing_layer] getRoutingLevel]
set highest [[$tech findLayer $max_routing_layer] getRoutingLevel]
set layers {}
set signal_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set level [$layer getRoutingLevel]
  if {$level <= $highest} {
    lappend layers $layer
  }
  if {$level >= $lowest && $level <= $highest} {
    lappend signal_layers [$layer getName]
  }
}

# Tracks of the preferred direction
# A horizontal layer's tracks run along x over the die's width, a vertical
# layer's along y over its height.
set tracks {}
set track_length {}
foreach layer $layers {
  set name [$layer getName]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    fail "$name has no track grid"
    dict set tracks $name {}
    dict set track_length $name 0
    continue
  }
  set positions {}
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set patterns [$grid getNumGridPatternsY]
    set getter getGridPatternY
    dict set track_length $name [$die dx]
  } else {
    set patterns [$grid getNumGridPatternsX]
    set getter getGridPatternX
    dict set track_length $name [$die dy]
  }
  for {set index 0} {$index < $patterns} {incr index} {
    lassign [$grid $getter $index] origin count step
    for {set line 0} {$line < $count} {incr line} {
      lappend positions [expr {$origin + $line * $step}]
    }
  }
  dict set tracks $name [lsort -integer -unique $positions]
}

proc most_common {values} {
  set counts {}
  foreach value $values {
    dict incr counts $value
  }
  set best {}
  set best_count 0
  dict for {value count} $counts {
    if {$count > $best_count} {
      set best $value
      set best_count $count
    }
  }
  return $best
}

# Supply grid
# Every special shape on a layer, strap, rail or via pad, blocks the tracks
# that it covers once widened by its spacing and half a track wire, along
# its length and its spacing at each end.
array set blocked {}
set straps {}
set special_shapes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set shapes [$sbox getViaBoxes]
      } else {
        set shapes [list $sbox]
        set layer_name [[$sbox getTechLayer] getName]
        if {[$sbox getWireShapeType] in {STRIPE FOLLOWPIN RING}} {
          set horizontal [expr {[$sbox getDX] >= [$sbox getDY]}]
          set width [expr {$horizontal ? [$sbox getDY] : [$sbox getDX]}]
          set centre [expr {$horizontal ? ([$sbox yMin] + [$sbox yMax]) / 2 : ([$sbox xMin] + [$sbox xMax]) / 2}]
          dict lappend straps $layer_name [list [$net getName] $horizontal $width $centre]
        }
      }
      foreach piece $shapes {
        set layer [$piece getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        lappend special_shapes [list $layer [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax]]
      }
    }
  }
}

foreach entry $special_shapes {
  lassign $entry layer x1 y1 x2 y2
  set name [$layer getName]
  if {![dict exists $tracks $name]} {
    continue
  }
  set width [expr {min($x2 - $x1, $y2 - $y1)}]
  set spacing [$layer getSpacing $width]
  set reach [expr {$spacing + [$layer getWidth] / 2}]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [list $y1 $y2 $x1 $x2 [$die xMin] [$die xMax]] across_low across_high along_low along_high start end
  } else {
    lassign [list $x1 $x2 $y1 $y2 [$die yMin] [$die yMax]] across_low across_high along_low along_high start end
  }
  set positions [dict get $tracks $name]
  set first [expr {[lsearch -integer -sorted -bisect $positions [expr {$across_low - $reach}]] + 1}]
  set last [lsearch -integer -sorted -bisect $positions [expr {$across_high + $reach - 1}]]
  set from [expr {max($along_low - $spacing, $start)}]
  set to [expr {min($along_high + $spacing, $end)}]
  for {set index $first} {$index <= $last} {incr index} {
    lappend blocked($name,$index) [list $from $to]
  }
}

# Blocked length of each layer, the union of the intervals on each track
set blocked_length {}
foreach layer $layers {
  dict set blocked_length [$layer getName] 0
}
foreach key [array names blocked] {
  set name [lindex [split $key ,] 0]
  set covered 0
  set reach_end {}
  foreach interval [lsort -integer -index 0 $blocked($key)] {
    lassign $interval from to
    if {$reach_end eq {} || $from > $reach_end} {
      incr covered [expr {$to - $from}]
      set reach_end $to
    } elseif {$to > $reach_end} {
      incr covered [expr {$to - $reach_end}]
      set reach_end $to
    }
  }
  dict incr blocked_length $name $covered
}
array unset blocked

# Strap width and pitch
# The pitch is the gap between neighbouring straps of one net, as a list of
# the gaps that make up a tenth or more of all gaps.
proc strap_figures {entries} {
  set widths {}
  set gaps {}
  set directions {}
  foreach net [lsort -unique [lmap entry $entries {lindex $entry 0}]] {
    set centres {}
    foreach entry $entries {
      lassign $entry owner horizontal width centre
      if {$owner eq $net} {
        lappend centres $centre
        lappend widths $width
        lappend directions [expr {$horizontal ? "H" : "V"}]
      }
    }
    set centres [lsort -integer -unique $centres]
    for {set index 1} {$index < [llength $centres]} {incr index} {
      lappend gaps [expr {[lindex $centres $index] - [lindex $centres [expr {$index - 1}]]}]
    }
  }
  set counts {}
  foreach gap $gaps {
    dict incr counts $gap
  }
  set common {}
  foreach {gap count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    if {$count * 10 >= [llength $gaps]} {
      lappend common [format %.3f [um $gap]]
    }
  }
  return [list [most_common $directions] [format %.3f [um [most_common $widths]]] [join $common /]]
}

# Signal nets by class
# Clock nets are those of the trees, from the clock ports through buffers,
# inverters and clock gates. Crossbar nets lie under u_xbar by name or
# driver, or reach a macro pin.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

set clock_nets {}
set frontier {}
foreach port [list $core_clock_port $fabric_clock_port] {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend frontier [$bterm getNet]
  }
}
while {[llength $frontier]} {
  set frontier [lassign $frontier net]
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set gate [string match ICG* [[$inst getMaster] getName]]
    if {[is_repeater $inst] || ($gate && [[$iterm getMTerm] getName] eq "CLK")} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
}

proc class_of {net} {
  if {[dict exists $::clock_nets [$net getName]]} {
    return clock
  }
  if {[string match u_xbar.* [$net getName]]} {
    return crossbar
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || ([$iterm isOutputSignal] && [string match u_xbar.* [$inst getName]])} {
      return crossbar
    }
  }
  return other
}

# Signal wire length by layer and class, along each segment's centre line
set classes {clock crossbar other}
set signal_length {}
set class_count {}
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set class [class_of $net]
  dict incr class_count $class
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia] || [$shape_iterator isPatch]} {
      continue
    }
    set dx [$shape getDX]
    set dy [$shape getDY]
    dict incr signal_length "[[$shape getTechLayer] getName],$class" [expr {max($dx, $dy) - min($dx, $dy)}]
  }
}

# Layer table
set lines {}
lappend lines "Generated by make report-layers from run $run ($database); do not edit by hand."
lappend lines ""
lappend lines "Tracks and supply grid. Blocked is the share of the layer's track length that the grid's"
lappend lines "shapes cover, widened by their spacing and half a track wire. Pitch is the gap between"
lappend lines "neighbouring shapes of one net (every gap that makes up a tenth of them)."
lappend lines ""
lappend lines [format "%-5s  %-4s  %6s  %8s  %10s  %-4s  %8s  %-12s  %7s" \
  layer dir tracks pitch_um length_um grid width_um pitch_um blocked]
foreach layer $layers {
  set name [$layer getName]
  set positions [dict get $tracks $name]
  set gaps {}
  for {set index 1} {$index < [llength $positions]} {incr index} {
    lappend gaps [expr {[lindex $positions $index] - [lindex $positions [expr {$index - 1}]]}]
  }
  set pitch [expr {[llength $gaps] ? [format %.3f [um [most_common $gaps]]] : "-"}]
  set total [expr {double([llength $positions]) * [dict get $track_length $name]}]
  set share [expr {$total > 0 ? [format %.1f%% [expr {100.0 * [dict get $blocked_length $name] / $total}]] : "-"}]
  if {[dict exists $straps $name]} {
    lassign [strap_figures [dict get $straps $name]] strap_direction strap_width strap_pitch
  } else {
    lassign {- - -} strap_direction strap_width strap_pitch
    set has_shapes 0
    foreach entry $special_shapes {
      if {[lindex $entry 0] eq $layer} {
        set has_shapes 1
        break
      }
    }
    if {$has_shapes} {
      set strap_direction pads
    }
  }
  if {$name in $grid_layers && ![dict exists $straps $name]} {
    fail "no special wires on $name, which carries the supply grid"
  }
  lappend lines [format "%-5s  %-4s  %6d  %8s  %10.1f  %-4s  %8s  %-12s  %7s" $name \
    [string range [$layer getDirection] 0 0] [llength $positions] $pitch [expr {$total / $dbu}] \
    $strap_direction $strap_width $strap_pitch $share]
}

lappend lines ""
lappend lines "Signal wires by class, in um and as a share of the layer's track length. Clock nets are"
lappend lines "the trees' from the clock ports, crossbar nets lie under u_xbar by name or driver or"
lappend lines "reach a macro pin, and other nets are the rest."
lappend lines ""
lappend lines [format "%-5s  %10s  %6s  %10s  %6s  %10s  %6s  %10s  %6s" \
  layer clock_um share crossbar_um share other_um share total_um share]
set above {}
foreach key [dict keys $signal_length] {
  set name [lindex [split $key ,] 0]
  if {![dict exists $tracks $name]} {
    lappend above $name
  }
}
foreach layer $layers {
  set name [$layer getName]
  set total [expr {double([llength [dict get $tracks $name]]) * [dict get $track_length $name]}]
  set fields {}
  set layer_sum 0
  foreach class $classes {
    set length [expr {[dict exists $signal_length $name,$class] ? [dict get $signal_length $name,$class] : 0}]
    incr layer_sum $length
    lappend fields [um $length] [expr {$total > 0 ? 100.0 * $length / $total : 0}]
  }
  lappend fields [um $layer_sum] [expr {$total > 0 ? 100.0 * $layer_sum / $total : 0}]
  if {$name in $signal_layers && $layer_sum == 0} {
    fail "no signal wires on $name, which the routing layers $min_routing_layer to $max_routing_layer include"
  }
  lappend lines [format "%-5s  %10.1f  %5.1f%%  %10.1f  %5.1f%%  %10.1f  %5.1f%%  %10.1f  %5.1f%%" $name {*}$fields]
}
lappend lines ""
set net_counts [lmap class $classes {expr {[dict exists $class_count $class] ? [dict get $class_count $class] : 0}}]
lappend lines [format "nets: %d clock, %d crossbar, %d other" {*}$net_counts]
set above_grid {}
foreach entry $special_shapes {
  set name [[lindex $entry 0] getName]
  if {![dict exists $tracks $name]} {
    lappend above_grid $name
  }
}
set above [lsort -unique [concat $above $above_grid]]
lappend lines "layers above $max_routing_layer with a shape: [expr {[llength $above] ? [join $above {, }] : {none}}]"

# Supply pins
lappend lines ""
lappend lines "Supply pins"
lappend lines ""
lappend lines [format "%-4s  %6s  %-5s  %8s  %9s  %9s  %9s" net straps layer width_um length_um first_um last_um]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  # The straps alone, without the short shapes that the grid generator adds
  # where a strap meets the die's edge
  set longest [tcl::mathfunc::max {*}[lmap box $boxes {expr {max([$box getDX], [$box getDY])}}]]
  set boxes [lmap box $boxes {expr {max([$box getDX], [$box getDY]) == $longest ? $box : [continue]}}]
  set box_layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
  set centres [lsort -real [lmap box $boxes {um [expr {([$box xMin] + [$box xMax]) / 2}]}]]
  set widths [lmap box $boxes {expr {min([$box getDX], [$box getDY])}}]
  set lengths [lmap box $boxes {expr {max([$box getDX], [$box getDY])}}]
  lappend lines [format "%-4s  %6d  %-5s  %8.3f  %9.3f  %9.3f  %9.3f" [$bterm getName] [llength $boxes] \
    [join $box_layers /] [um [most_common $widths]] [um [most_common $lengths]] [lindex $centres 0] [lindex $centres end]]
}

# Signal pins by group
# A position is the pin's centre along its edge: y on the west and east
# edges, x on the north and south ones.
proc edge_of {box} {
  global die
  if {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  }
  return inside
}

set groups {}
foreach {group edge begin end patterns} $pin_groups {
  dict set groups $group {}
}
set clock_ports [list $core_clock_port $fabric_clock_port]
foreach port $clock_ports {
  dict set groups $port {}
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set group $name
  if {$name ni $clock_ports} {
    set group ""
    foreach {candidate edge begin end patterns} $pin_groups {
      foreach pattern $patterns {
        if {$group eq "" && [string match $pattern $name]} {
          set group $candidate
        }
      }
    }
  }
  if {$group eq ""} {
    set group ungrouped
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edge [edge_of $box]
      if {$edge in {west east}} {
        set position [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      } else {
        set position [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
      dict lappend groups $group [list $name $edge [[$box getTechLayer] getName] $position]
    }
  }
}

lappend lines ""
lappend lines "Signal pins by group, positions along the edge"
lappend lines ""
lappend lines [format "%-10s  %5s  %-11s  %-6s  %9s  %9s" group ports edge layers from_um to_um]
dict for {group pins} $groups {
  if {![llength $pins]} {
    if {$group ne "ungrouped"} {
      fail "group $group has no pin"
    }
    continue
  }
  set ports [llength [lsort -unique [lmap pin $pins {lindex $pin 0}]]]
  set edges [join [lsort -unique [lmap pin $pins {lindex $pin 1}]] /]
  set pin_layers [join [lsort -unique [lmap pin $pins {lindex $pin 2}]] /]
  set positions [lsort -real [lmap pin $pins {lindex $pin 3}]]
  lappend lines [format "%-10s  %5d  %-11s  %-6s  %9.3f  %9.3f" $group $ports $edges $pin_layers \
    [lindex $positions 0] [lindex $positions end]]
}

foreach failure $failures {
  puts "report_layers: FAIL $failure"
}
if {[llength $failures]} {
  puts "report_layers: FAIL, [llength $failures] faults in $database, no report written"
  exit 1
}
set handle [open $report_file w]
puts $handle [join $lines "\n"]
close $handle
puts "report_layers: wrote $report_file from $database"
