# Clock trunks: a tree buffer that drives other tree buffers far away moves
# into the bounding box of their pins
#
# Sourced by flow/clock_tree.tcl once the tree is built. The tree builder
# bounds slew at the register clock pins alone, and may leave a buffer that
# drives the next level's buffers from well outside their box. The router
# keeps clock wires at the least width (DRT-9973), so a trunk's slew grows
# with the square of its longest branch: in run r28's layout the one
# level-1 buffer of core_clk stood 17 um above its two loads and fed them
# over 73 and 85 um, and the sign-off extraction read 67.2 and 65.6 ps at
# their inputs at SS, over the SDCs' 60 ps. The buffer moves to the nearest
# point of the box, which brings every load nearer by the same length, so
# that the builder's balance between the branches stays; there its loads
# were 57 and 68.5 um away. A move to the box's centre (63 um each) also met
# the slew but unbalanced the branches, and the routed repair then ended at
# 37.8 ps of setup at SS, under its floor of 40. Only a net whose farthest
# load lies over clock_trunk_reach from its driver is changed.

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

set trunk_moves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  set trunk 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
      if {[[[$iterm getInst] getMaster] getName] ni $clock_buffers} {
        set trunk 0
      }
    }
  }
  if {!$trunk || $driver eq "" || [llength $loads] < 2
      || [[[$driver getInst] getMaster] getName] ni $clock_buffers} {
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
