# Scan chains ordered by clock leaf, on the built tree

# Sourced by flow/clock_tree.tcl with the tree built and its clocks
# propagated. Each chain keeps its flops, its first and last flop and its
# synchronizer pairs, and only the SI pins move.
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc scan_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# The port or flop pin behind buffers and inverters
proc scan_source {net} {
  while 1 {
    set driver [scan_driver $net]
    if {$driver eq "NULL" || [string match *dbBTerm $driver]} {
      return $driver
    }
    set inst [$driver getInst]
    if {![scan_repeater $inst]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Flops and macros within three gates after a flop's QN, buffers and scan
# inputs not counted
proc scan_followers {flop} {
  set found {}
  set frontier [list [list [[$flop findITerm QN] getNet] 0]]
  while {[llength $frontier]} {
    set frontier [lassign $frontier item]
    lassign $item net level
    if {$net eq "NULL" || $level >= 3} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[$load getMTerm] getName] eq "SI"} {
        continue
      }
      set inst [$load getInst]
      if {[scan_flop $inst] || [[$inst getMaster] isBlock]} {
        lappend found [$inst getName]
        continue
      }
      foreach next [$inst getITerms] {
        if {[$next isOutputSignal]} {
          lappend frontier [list [$next getNet] [expr {$level + ([scan_repeater $inst] ? 0 : 1)}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Chains as stitched, from scan_out back to scan_in
set chain_count [expr {$core_chains + 1}]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set source [scan_source [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  set flops {}
  while {$source ne "NULL" && ![string match *dbBTerm $source]} {
    set flop [$source getInst]
    if {![scan_flop $flop] || [[$source getMTerm] getName] ne "QN"} {
      error "scan_order: chain $chain passes [$flop getName], which is no scan flop's QN"
    }
    set flops [linsert $flops 0 $flop]
    set source [scan_source [[$flop findITerm SI] getNet]]
  }
  if {$source eq "NULL" || [$source getName] ne "scan_in\[$chain\]"} {
    error "scan_order: chain $chain does not start at scan_in\[$chain\]"
  }
  lappend chains $flops
}

# Clock leaf and fast arrival of every chained flop
# The leaf is the net on the flop's CLK pin, driven by a tree buffer or a
# clock gate.
set leaf_of {}
set arrival_of {}
foreach flops $chains {
  foreach flop $flops {
    set name [$flop getName]
    dict set leaf_of $name [[[$flop findITerm CLK] getNet] getName]
    set pin [get_pins -quiet $name/CLK]
    set arrival ""
    if {[llength $pin] == 1} {
      set arrival [get_property $pin arrival_min_rise]
    }
    if {[string is double -strict $arrival]} {
      dict set arrival_of $name $arrival
    }
  }
}
puts "scan_order: clock arrivals of [dict size $arrival_of] of [dict size $leaf_of] chained flops on [llength [lsort -unique [dict values $leaf_of]]] leaves"

# Ordering of one chain
# A flop whose QN reaches only its successor (a synchronizer's first stage
# among them) stays ahead of it. The leaf groups follow a serpentine over
# their centres, then neighbours swap where that turns a step to a group
# clocked over scan_order_ascent ps later into a step to an earlier one, for
# at most scan_order_reach um more of wire. Within a group each unit takes
# the nearest one left.
set band [expr {round($scan_band * $dbu)}]
set reach [expr {round($scan_order_reach * $dbu)}]

proc group_centre {units} {
  set x 0.0
  set y 0.0
  foreach unit $units {
    lassign [scan_centre [lindex $unit 0]] unit_x unit_y
    set x [expr {$x + $unit_x}]
    set y [expr {$y + $unit_y}]
  }
  return [list [expr {$x / [llength $units]}] [expr {$y / [llength $units]}]]
}

proc group_arrival {units} {
  set sum 0.0
  set count 0
  foreach unit $units {
    foreach flop $unit {
      if {[dict exists $::arrival_of [$flop getName]]} {
        set sum [expr {$sum + [dict get $::arrival_of [$flop getName]]}]
        incr count
      }
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

proc late_step {from to} {
  set early [dict get $::group_arrivals $from]
  set late [dict get $::group_arrivals $to]
  if {$early eq "" || $late eq ""} {
    return 0
  }
  return [expr {$late - $early > $::scan_order_ascent}]
}

proc group_step {from to} {
  return [scan_distance [dict get $::group_centres $from] [dict get $::group_centres $to]]
}

set ordered_chains {}
set paired 0
foreach flops $chains {
  set units {}
  set unit {}
  foreach flop $flops next [lrange $flops 1 end] {
    lappend unit $flop
    if {$next ne "" && [scan_followers $flop] eq [list [$next getName]]} {
      continue
    }
    lappend units $unit
    incr paired [expr {[llength $unit] - 1}]
    set unit {}
  }
  set first_unit [lindex $units 0]
  set last_unit [lindex $units end]
  if {[llength $units] < 3} {
    lappend ordered_chains $flops
    continue
  }

  set groups {}
  foreach unit [lrange $units 1 end-1] {
    dict lappend groups [dict get $leaf_of [[lindex $unit 0] getName]] $unit
  }
  set group_centres {}
  set group_arrivals {}
  dict for {leaf members} $groups {
    dict set group_centres $leaf [group_centre $members]
    dict set group_arrivals $leaf [group_arrival $members]
  }

  # Groups of the first and last flop stand at the ends
  set head_leaf [dict get $leaf_of [[lindex $first_unit 0] getName]]
  set tail_leaf [dict get $leaf_of [[lindex $last_unit 0] getName]]
  set keyed {}
  dict for {leaf centre} $group_centres {
    lassign $centre x y
    set row [expr {int($y / $band)}]
    if {$leaf eq $head_leaf} {
      set row -1
    } elseif {$leaf eq $tail_leaf} {
      set row 1000000
    }
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $leaf]
  }
  set sequence [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]

  # Swaps of neighbours toward earlier clocks
  set low [expr {[lindex $sequence 0] eq $head_leaf ? 1 : 0}]
  set high [expr {[llength $sequence] - ([lindex $sequence end] eq $tail_leaf ? 1 : 0)}]
  for {set round 0} {$round < 3} {incr round} {
    for {set index [expr {max($low, 1)}]} {$index + 1 < $high && $index + 2 < [llength $sequence]} {incr index} {
      lassign [lrange $sequence [expr {$index - 1}] [expr {$index + 2}]] before first second after
      set old_late [expr {[late_step $before $first] + [late_step $first $second] + [late_step $second $after]}]
      set new_late [expr {[late_step $before $second] + [late_step $second $first] + [late_step $first $after]}]
      set old_wire [expr {[group_step $before $first] + [group_step $second $after]}]
      set new_wire [expr {[group_step $before $second] + [group_step $first $after]}]
      if {$new_late < $old_late && $new_wire - $old_wire < $reach} {
        lset sequence $index $second
        lset sequence [expr {$index + 1}] $first
      }
    }
  }

  # Nearest unit first within a group
  set order $first_unit
  set here [scan_centre [lindex $first_unit end]]
  foreach leaf $sequence {
    set left [dict get $groups $leaf]
    while {[llength $left]} {
      set best 0
      set best_distance ""
      set index 0
      foreach unit $left {
        set distance [scan_distance $here [scan_centre [lindex $unit 0]]]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set unit [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order {*}$unit
      set here [scan_centre [lindex $unit end]]
    }
  }
  lappend order {*}$last_unit
  if {[llength $order] != [llength $flops] || [lsort $order] ne [lsort $flops]} {
    error "scan_order: the new order does not hold the chain's flops"
  }
  lappend ordered_chains $order
}
puts "scan_order: $paired flops kept behind the only flop that their predecessor reaches"

# Leaf changes, late steps and wire of an order
proc order_figures {flops} {
  set changes 0
  set late 0
  set wire 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    set wire [expr {$wire + [scan_distance [scan_centre $from] [scan_centre $to]]}]
    set from_name [$from getName]
    set to_name [$to getName]
    if {[dict get $::leaf_of $from_name] eq [dict get $::leaf_of $to_name]} {
      continue
    }
    incr changes
    if {[dict exists $::arrival_of $from_name] && [dict exists $::arrival_of $to_name]
        && [dict get $::arrival_of $to_name] - [dict get $::arrival_of $from_name] > $::scan_order_ascent} {
      incr late
    }
  }
  return [list $changes $late [expr {double($wire) / $::dbu}]]
}

# Rewiring
# Each SI pin whose scan path does not come from its new predecessor moves
# to that flop's QN net. A repeater left driving nothing is removed with its
# net, back to the QN net, and the routing-stage repair buffers the new nets.
set moved 0
set removed 0
set chain 0
foreach flops $chains order $ordered_chains {
  lassign [order_figures $flops] old_changes old_late old_wire
  lassign [order_figures $order] new_changes new_late new_wire
  set leaves [llength [lsort -unique [lmap flop $order {dict get $leaf_of [$flop getName]}]]]

  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    set scan_input [$to findITerm SI]
    set old_net [$scan_input getNet]
    set wanted [$from findITerm QN]
    if {[scan_source $old_net] eq $wanted} {
      continue
    }
    $scan_input disconnect
    $scan_input connect [$wanted getNet]
    incr moved
    set net $old_net
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads} {
        break
      }
      set driver [scan_driver $net]
      if {$driver ne "NULL" && ![scan_repeater [$driver getInst]]} {
        break
      }
      set next NULL
      if {$driver ne "NULL"} {
        set repeater [$driver getInst]
        set next [[$repeater findITerm A] getNet]
        odb::dbInst_destroy $repeater
        incr removed
      }
      odb::dbNet_destroy $net
      set net $next
    }
  }
  puts [format "scan_order: chain %d: %d flops, %d leaf groups, %d leaf changes (stitched %d), %d to a leaf over %.0f ps later (stitched %d), %.0f um (stitched %.0f um)" \
    $chain [llength $order] $leaves $new_changes $old_changes $new_late $scan_order_ascent $old_late $new_wire $old_wire]
  incr chain
}
puts "scan_order: $moved scan inputs moved, $removed repeaters left without loads removed"

estimate_parasitics -placement
