# SRAM clocks moved ahead of their registers on the built tree

# The tree builder balances each SRAM clock pin with the registers, so the
# macro captures with the flops that launch into it, and its 50 ps of hold
# came from delay cells. Here the clock gate in front of each macro clock pin
# leaves its tree buffer and takes that buffer's input net instead, placed
# beside the buffer, so that the gate's clock pin sees what the buffer's
# input sees. A gate goes up as many levels as keep it within
# sram_clock_lead of its old arrival at the slow corner. It is placed beside
# the buffer rather than wired to the new net where it stood, because those
# nets already reach 55 to 59 ps of slew at their far ends, and a branch of
# 10 to 45 um to the gate took them over the 60 ps limit.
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

proc sram_clock_late {iterm} {
  set inst [$iterm getInst]
  return [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# Gates in front of the macro clock pins
# From each pin back through buffers to the clock gate, one entry a gate
set sram_gates {}
set sram_pins {}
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
    lappend sram_pins $iterm
    if {$gate ni $sram_gates} {
      lappend sram_gates $gate
    }
  }
}

# New net and place of each gate
# The candidates are the input nets of the tree buffers up the gate's
# branch, each timed at that buffer's input pin.
set moves {}
foreach gate $sram_gates {
  set clock_pin [$gate findITerm CLK]
  set now [sram_clock_late $clock_pin]
  set net [$clock_pin getNet]
  set chosen ""
  while {1} {
    set driver [sram_clock_driver $net]
    if {$driver eq "" || ![sram_clock_buffer [$driver getInst]]} {
      break
    }
    set input [[$driver getInst] findITerm A]
    set lead [expr {$now - [sram_clock_late $input]}]
    if {$lead > $sram_clock_lead} {
      break
    }
    set chosen [list $gate [$input getNet] [$driver getInst] $lead]
    set net [$input getNet]
  }
  if {$chosen ne ""} {
    lappend moves $chosen
  }
}

set before [lmap pin $sram_pins {sram_clock_late $pin}]
foreach move $moves {
  lassign $move gate net buffer lead
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $net
  set box [$buffer getBBox]
  $gate setLocation [$box xMax] [$box yMin]
  $gate setPlacementStatus PLACED
}
detailed_placement
estimate_parasitics -placement

# What the macro clock pins gained
set gains [lsort -real [lmap pin $sram_pins old $before {expr {$old - [sram_clock_late $pin]}}]]
puts [format "sram_clock: %d of %d SRAM clock gates beside a tree buffer higher up, %d macro clock pins %.1f to %.1f ps earlier (slow, estimated)" \
  [llength $moves] [llength $sram_gates] [llength $sram_pins] [lindex $gains 0] [lindex $gains end]]
