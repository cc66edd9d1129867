# Clock gates that an input port enables
# Those whose enable an input port drives, through at most ten gates and
# among at most 32 first registers of the port

proc port_clock_gates {buffer} {
  set gates {}
  set registers 0
  set frontier [list $buffer]
  for {set depth 0} {$depth < 11 && [llength $frontier]} {incr depth} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set load [$other getInst]
          if {$load eq $cell || ![$other isInputSignal]} {
            continue
          }
          set master [$load getMaster]
          set pin [[$other getMTerm] getName]
          if {[$master isBlock]} {
            return {}
          } elseif {[string match ICG* [$master getName]]} {
            if {$pin eq "ENA"} {
              lappend gates $load
              incr registers
            }
          } elseif {[$master isSequential]} {
            if {$pin ni {SE SI}} {
              incr registers
            }
          } elseif {$depth < 10} {
            lappend next $load
          }
        }
      }
    }
    set frontier [lsort -unique $next]
  }
  if {$registers > 32} {
    return {}
  }
  return [lsort -unique $gates]
}

# Every port clock gate of the block, by name
proc port_gate_names {block} {
  set names {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || ![$net isDoNotTouch] || [llength [$net getITerms]] != 1} {
      continue
    }
    foreach gate [port_clock_gates [[lindex [$net getITerms] 0] getInst]] {
      lappend names [$gate getName]
    }
  }
  return [lsort -unique $names]
}
