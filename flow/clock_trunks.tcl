# Clock trunks: a tree buffer that drives other tree buffers far away moves
# into the bounding box of their pins, and one whose loads' slew stays high
# takes the strongest tree buffer
#
# Sourced by flow/clock_tree.tcl once the tree is built. The tree builder
# bounds slew at the register clock pins alone, and may leave a buffer that
# drives the next level's buffers from well outside their box. The router
# keeps clock wires at the least width (DRT-9973), so a trunk's slew grows
# with the square of its longest branch. Such a buffer moves to the nearest
# point of its loads' box, which brings every load nearer by the same
# length, so that the builder's balance between the branches stays. A move
# to the box's centre would shorten the longest branch more but unbalance
# the branches, and the skew then costs setup. Only a net whose farthest
# load lies over clock_trunk_reach from its driver is changed.
#
# The builder sizes a buffer for its loads' pins, and may give a trunk that
# spans the die a small one. A trunk whose loads still read a slew over the
# builder's bound (clock_max_slew) on the placement estimate therefore takes
# the root buffer's cell, the strongest of the tree's buffers. The routed
# wires read a few ps more than this estimate, so the bound, 15 ps under
# the SDCs' clock-path limit of 60 ps, keeps those inputs under the limit.
# Every load of such a net hangs on the one driver, so the swap moves each
# branch below it by the same few ps, and the builder's balance stays.

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc trunk_pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Longest Manhattan distance from a point to the given pins, in dbu
proc trunk_reach {x y pins} {
  set reach 0
  foreach pin $pins {
    lassign [trunk_pin_centre $pin] px py
    set reach [expr {max($reach, abs($px - $x) + abs($py - $y))}]
  }
  return $reach
}

# Driver and loads of a clock net between tree buffers: a tree buffer
# drives it and every load is a tree buffer; any other net gives no loads
proc trunk_pins {net} {
  global clock_buffers
  if {[$net getSigType] ne "CLOCK"} {
    return {}
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      if {[[[$iterm getInst] getMaster] getName] ni $clock_buffers} {
        return {}
      }
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $clock_buffers} {
    return {}
  }
  return [list $driver $loads]
}

set trunk_moves 0
foreach net [$block getNets] {
  lassign [trunk_pins $net] driver loads
  if {[llength $loads] < 2} {
    continue
  }
  lassign [trunk_pin_centre $driver] x0 y0
  set reach [trunk_reach $x0 $y0 $loads]
  if {$reach <= $clock_trunk_reach * $dbu} {
    continue
  }
  set xs [lsort -integer [lmap pin $loads {lindex [trunk_pin_centre $pin] 0}]]
  set ys [lsort -integer [lmap pin $loads {lindex [trunk_pin_centre $pin] 1}]]
  set x1 [expr {min(max($x0, [lindex $xs 0]), [lindex $xs end])}]
  set y1 [expr {min(max($y0, [lindex $ys 0]), [lindex $ys end])}]
  set new_reach [trunk_reach $x1 $y1 $loads]
  if {$new_reach >= $reach} {
    continue
  }
  # The cell moves by as much as its output pin does
  set inst [$driver getInst]
  lassign [$inst getLocation] cell_x cell_y
  $inst setLocation [expr {$cell_x + $x1 - $x0}] [expr {$cell_y + $y1 - $y0}]
  puts [format "clock_trunks: %s from (%.2f, %.2f) to (%.2f, %.2f) um, farthest of its %d loads %.1f um away, was %.1f" \
    [$inst getName] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
    [expr {$y1 / double($dbu)}] [llength $loads] [expr {$new_reach / double($dbu)}] [expr {$reach / double($dbu)}]]
  incr trunk_moves
}
puts "clock_trunks: $trunk_moves trunk buffers moved into the box of their loads"

# Trunk drivers sized by their loads' slew
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set root_master [[ord::get_db] findMaster $clock_root_buffer]
set trunk_sizes 0
foreach net [$block getNets] {
  lassign [trunk_pins $net] driver loads
  if {![llength $loads]} {
    continue
  }
  set master [[$driver getInst] getMaster]
  if {[$master getName] eq $clock_root_buffer} {
    continue
  }
  set worst 0.0
  set worst_pin ""
  foreach iterm $loads {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  if {$worst <= $clock_max_slew} {
    continue
  }
  set inst [$driver getInst]
  $inst swapMaster $root_master
  puts [format "clock_trunks: %s from %s to %s, its loads read up to %.2f ps at %s" \
    [$inst getName] [$master getName] $clock_root_buffer $worst $worst_pin]
  incr trunk_sizes
}
puts "clock_trunks: $trunk_sizes trunk buffers sized to $clock_root_buffer for their loads' slew"
