# SRAM clocks moved ahead of their registers on the built tree

# The tree builder balances each SRAM clock pin with the registers, so the
# macro captures with the flops that launch into it, and its 50 ps of hold
# came from delay cells. Here the clock gate in front of each macro clock pin
# leaves its leaf buffer for that buffer's input net, one level up, and is
# placed beside the buffer, so that its clock pin sees what the buffer's
# input sees. It is placed there rather than wired to the new net where it
# stood, because those nets reach 55 to 59 ps of slew at their far ends, and
# a branch of 10 to 45 um to the gate took them over the 60 ps limit.
#
# Two bounds then take back moves, each gate back to its own net and place:
# a macro clock pin may come no more than sram_clock_span ahead of the
# latest register, which keeps the clock check's skew, and a net that takes
# gates may not end over sram_clock_slew, since up to 13 gates can share a
# leaf buffer's input net.
set block [ord::get_db_block]

proc sram_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc sram_clock_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc sram_clock_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc sram_clock_late {iterm} {
  return [get_property [sram_clock_pin $iterm] arrival_max_rise]
}

# Worst slew at the loads of a net
proc sram_clock_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [sram_clock_pin $iterm] slew_max])}]
    }
  }
  return $worst
}

# Gates in front of the macro clock pins
# From each pin back through buffers to the clock gate
set sram_gates {}
set pins_of {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $sram_clock_pins || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [sram_clock_driver [$iterm getNet]]
    while {$driver ne "" && [sram_clock_buffer [$driver getInst]]} {
      set driver [sram_clock_driver [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "sram_clock: [$inst getName]/[[$iterm getMTerm] getName] is not behind a clock gate"
    }
    set gate [$driver getInst]
    if {$gate ni $sram_gates} {
      lappend sram_gates $gate
    }
    dict lappend pins_of [$gate getName] $iterm
  }
}

# Latest register of the macros' clock
set clock_name [get_name [lindex [get_property [sram_clock_pin [lindex [dict get $pins_of [[lindex $sram_gates 0] getName]] 0]] clocks] 0]]
set latest_register -inf
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set pin [sram_clock_pin $clock_pin]
  if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] $clock_name] < 0} {
    continue
  }
  set latest_register [expr {max($latest_register, [get_property $pin arrival_max_rise])}]
}
set floor [expr {$latest_register - $sram_clock_span}]

# One level up
set before {}
foreach gate $sram_gates {
  foreach iterm [dict get $pins_of [$gate getName]] {
    dict set before [$gate getName] [sram_clock_late $iterm]
  }
}
set moves {}
foreach gate $sram_gates {
  set clock_pin [$gate findITerm CLK]
  set driver [sram_clock_driver [$clock_pin getNet]]
  if {$driver ne "" && [sram_clock_buffer [$driver getInst]]} {
    set buffer [$driver getInst]
    dict set moves [$gate getName] [list $gate [$clock_pin getNet] [$gate getLocation] [[$buffer findITerm A] getNet] $buffer]
  }
}
set slew_before {}
foreach {name move} $moves {
  set net [lindex $move 3]
  dict set slew_before [$net getName] [sram_clock_net_slew $net]
}
foreach {name move} $moves {
  lassign $move gate old_net location net buffer
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $net
  set box [$buffer getBBox]
  $gate setLocation [$box xMax] [$box yMin]
}
detailed_placement
estimate_parasitics -placement

proc sram_clock_undo {name} {
  lassign [dict get $::moves $name] gate old_net location
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $old_net
  $gate setLocation {*}$location
  dict unset ::moves $name
}

proc sram_clock_earliest {name} {
  set earliest inf
  foreach iterm [dict get $::pins_of $name] {
    set earliest [expr {min($earliest, [sram_clock_late $iterm])}]
  }
  return $earliest
}

# Moves that come too far ahead
set too_early 0
foreach name [dict keys $moves] {
  if {[sram_clock_earliest $name] < $floor} {
    sram_clock_undo $name
    incr too_early
  }
}
estimate_parasitics -placement

# Moves that slow a shared net too much
# The net's driver is first sized up to the strongest tree buffer, then the
# moves with the smallest gain go back until the net is within its bound.
set too_slow 0
set sized 0
set sram_clock_strong [lindex $clock_buffers end]
foreach net_name [lsort -unique [lmap {name move} $moves {[lindex $move 3] getName}]] {
  set net [$block findNet $net_name]
  set limit [expr {max($sram_clock_slew, [dict get $slew_before $net_name])}]
  set driver [sram_clock_driver $net]
  if {[sram_clock_net_slew $net] > $limit && [[[$driver getInst] getMaster] getName] ne $sram_clock_strong} {
    [$driver getInst] swapMaster [[ord::get_db] findMaster $sram_clock_strong]
    incr sized
    estimate_parasitics -placement
  }
  while {[sram_clock_net_slew $net] > $limit} {
    set smallest ""
    foreach {name move} $moves {
      if {[lindex $move 3] ne $net} {
        continue
      }
      set gain [expr {[dict get $before $name] - [sram_clock_earliest $name]}]
      if {$smallest eq "" || $gain < $smallest_gain} {
        set smallest $name
        set smallest_gain $gain
      }
    }
    if {$smallest eq ""} {
      break
    }
    sram_clock_undo $smallest
    incr too_slow
    estimate_parasitics -placement
  }
}
if {$too_early || $too_slow || $sized} {
  detailed_placement
  estimate_parasitics -placement
}

# What the macro clock pins gained
set gains {}
set arrivals {}
foreach gate $sram_gates {
  foreach iterm [dict get $pins_of [$gate getName]] {
    lappend gains [expr {[dict get $before [$gate getName]] - [sram_clock_late $iterm]}]
    lappend arrivals [sram_clock_late $iterm]
  }
}
set gains [lsort -real $gains]
set arrivals [lsort -real $arrivals]
puts [format "sram_clock: %d of %d SRAM clock gates a level up, %d back for coming over %.0f ps ahead of the latest register and %d for slew, %d tree buffers sized up" \
  [dict size $moves] [llength $sram_gates] $too_early $sram_clock_span $too_slow $sized]
puts [format "sram_clock: macro clock pins %.1f to %.1f ps earlier, late arrival %.1f to %.1f ps, latest register %.1f ps (slow, estimated)" \
  [lindex $gains 0] [lindex $gains end] [lindex $arrivals 0] [lindex $arrivals end] $latest_register]
