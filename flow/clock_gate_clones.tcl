# Clock gates cloned by placement cluster, before the tree

# A gate whose sinks span more than clock_gate_clone_span gets a copy beside
# each further cluster of its sinks, on its own CLK, ENA and SE nets.
# Registers keep their names. A clone is named after its gate with _clone_N,
# numbered from west to east, so a placement always gives the same names.
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set clone_limit [expr {$clock_gate_clone_span * $dbu}]

proc sink_centre {iterm} {
  set box [$iterm getBBox]
  if {![[[$iterm getInst] getMaster] isBlock]} {
    set box [[$iterm getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each sink is {x y iterm}
proc sink_box {sinks} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc sink_span {sinks} {
  lassign [sink_box $sinks] x_low y_low x_high y_high
  return [expr {$x_high - $x_low + $y_high - $y_low}]
}

# Sinks cut in two along the box's longer side, at the gap that is widest
# once weighted by the smaller side's count, so that a cut falls between
# groups of registers and does not peel off one register at a time; each
# part is cut again until it fits within the limit.
proc sink_clusters {sinks limit} {
  if {[llength $sinks] < 2 || [sink_span $sinks] <= $limit} {
    return [list $sinks]
  }
  lassign [sink_box $sinks] x_low y_low x_high y_high
  set axis [expr {$x_high - $x_low >= $y_high - $y_low ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set count [llength $sorted]
  set best_index 1
  set best_score -1
  for {set index 1} {$index < $count} {incr index} {
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    set score [expr {double($gap) * min($index, $count - $index)}]
    if {$score > $best_score} {
      set best_score $score
      set best_index $index
    }
  }
  return [concat [sink_clusters [lrange $sorted 0 [expr {$best_index - 1}]] $limit] \
    [sink_clusters [lrange $sorted $best_index end] $limit]]
}

# Every instance of the core is placed on whole sites and rows
proc cluster_location {sinks master} {
  lassign [sink_box $sinks] x_low y_low x_high y_high
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {($x_low + $x_high) / 2 - [$master getWidth] / 2}]
  set y [expr {($y_low + $y_high) / 2 - [$master getHeight] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  return [list $x $y]
}

proc net_span {net} {
  return [sink_span [lmap iterm [$net getITerms] {sink_centre $iterm}]]
}

# The scan enable tree is kept from repair (flow/detail_place.tcl), so a
# kept net is freed for the new pin alone
proc connect_kept {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

# Gates to clone, in passes
# A gate can clock other gates (a unit's gate in front of the gates that
# synthesis inferred inside it), so a clone far from its parent widens the
# parent's net. Each pass clones the gates that are still too wide, until
# none is.
set gates_seen 0
set longest_before 0.0
set wide_count 0
set gates_moved 0
set clones {}
source flow/port_gates.tcl
set port_gates [port_gate_names $block]
for {set pass 1} {$pass <= 4} {incr pass} {
  set wide_gates {}
  set firm_kept 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
      continue
    }
    if {$pass == 1} {
      incr gates_seen
      set longest_before [expr {max($longest_before, [net_span $gated_net] / $dbu)}]
    }
    set sinks {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [concat [sink_centre $iterm] [list $iterm]]
      }
    }
    set firm [expr {[$inst getPlacementStatus] eq "FIRM"}]
    if {($firm || [$inst getName] in $port_gates) && [sink_span $sinks] > $clone_limit} {
      # A port clock gate stays whole, since the port check counts a clone of
      # it as a first register of the port, which may then stand beyond its
      # reach from the pin (enq_valid's clone at 49.2 um)
      incr firm_kept
    } elseif {[llength $sinks] > 1 && [sink_span $sinks] > $clone_limit} {
      lappend wide_gates [list [$inst getName] $inst $gated_net $sinks]
    } elseif {[llength $sinks] && [net_span $gated_net] > $clone_limit && [$inst getPlacementStatus] ne "FIRM"} {
      # Sinks close together, the gate away at its enable logic
      lassign [cluster_location $sinks [$inst getMaster]] x y
      $inst setLocation [expr {round($x)}] [expr {round($y)}]
      incr gates_moved
    }
  }

  foreach entry [lsort -index 0 $wide_gates] {
    lassign $entry name gate gated_net sinks
    set master [$gate getMaster]
    set clusters [sink_clusters $sinks $clone_limit]

    # The gate keeps the cluster nearest to it, the others get clones
    set gate_box [$gate getBBox]
    set gate_x [expr {([$gate_box xMin] + [$gate_box xMax]) / 2}]
    set gate_y [expr {([$gate_box yMin] + [$gate_box yMax]) / 2}]
    set kept_index 0
    set kept_distance inf
    set index 0
    foreach cluster $clusters {
      lassign [sink_box $cluster] x_low y_low x_high y_high
      set distance [expr {abs(($x_low + $x_high) / 2 - $gate_x) + abs(($y_low + $y_high) / 2 - $gate_y)}]
      if {$distance < $kept_distance} {
        set kept_distance $distance
        set kept_index $index
      }
      incr index
    }
    set kept [lindex $clusters $kept_index]
    set others [lreplace $clusters $kept_index $kept_index]
    set others [lmap cluster $others {
      lassign [sink_box $cluster] x_low y_low x_high y_high
      list [expr {$x_low + $x_high}] [expr {$y_low + $y_high}] $cluster
    }]
    set others [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $others]] {lindex $item 2}]

    lassign [cluster_location $kept $master] x y
    $gate setLocation [expr {round($x)}] [expr {round($y)}]

    set number 0
    foreach cluster $others {
      incr number
      while {[$block findInst "${name}_clone_$number"] ne "NULL"} {
        incr number
      }
      set clone_name "${name}_clone_$number"
      set clone [odb::dbInst_create $block $master $clone_name]
      set clone_net [odb::dbNet_create $block "${clone_name}_gclk"]
      $clone_net setSigType [$gated_net getSigType]
      foreach pin {CLK ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net ne "NULL"} {
          connect_kept [$clone findITerm $pin] $net
        }
      }
      [$clone findITerm GCLK] connect $clone_net
      foreach sink $cluster {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $clone_net
      }
      lassign [cluster_location $cluster $master] x y
      $clone setOrient [$gate getOrient]
      $clone setLocation [expr {round($x)}] [expr {round($y)}]
      $clone setPlacementStatus PLACED
      lappend clones $clone
    }
  }
  if {![llength $wide_gates]} {
    break
  }
  incr wide_count [llength $wide_gates]
}

global_connect
detailed_placement

# Longest gated net left, gate pin included
set longest_after 0.0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set longest_after [expr {max($longest_after, [net_span $gated_net] / $dbu)}]
}
puts [format "clock_tree: %d gates of %d over %.1f um cloned in passes into %d more, %d port gates kept whole, %d moved to their sinks, longest gated net %.2f um before, %.2f um after" \
  $wide_count $gates_seen $clock_gate_clone_span [llength $clones] $firm_kept $gates_moved $longest_before $longest_after]
