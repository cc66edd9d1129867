# Global placement

source flow/load.tcl
read_db $flow_dir/2_scan.odb
read_sdc $sdc_file
source flow/rc.tcl
set_dont_use $dont_use_cells

# Port buffers
# Every switching port gets its own buffer. buffer_ports passes over the
# ports under case analysis, so scan_en gets its own by hand. test_mode,
# which reaches no cell, gets none.
buffer_ports
insert_buffer -net [[[ord::get_db_block] findBTerm scan_en] getNet] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name scan_en_buffer

# Port nets kept
# The net between each signal pin and its buffer is kept as it is, so that
# no repair takes the buffer away or puts a cell between it and the pin. A
# long wire from a pin would stand in a timing model of the block only as a
# lumped pin capacitance.
set block [ord::get_db_block]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set scan_port 0
  foreach pattern $scan_port_patterns {
    set scan_port [expr {$scan_port || [string match $pattern [$bterm getName]]}]
  }
  if {$scan_port} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  $net setDoNotTouch 1
  lappend port_buffers $inst $bterm
}
puts "global_place: [expr {[llength $port_buffers] / 2}] port nets kept"

global_placement -timing_driven -density $placement_density -random_seed $placement_seed

# Port buffers by their pins
# Each port buffer goes to the core's edge in front of its pin, where
# detailed placement legalizes it, so that the pin's own wire is a few
# microns long and the wire to the port register lies inside the block.
set core [$block getCoreArea]
set die [$block getDieArea]
set buffer_spots {}
foreach {inst bterm} $port_buffers {
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set x [expr {min(max(([$pin xMin] + [$pin xMax] - $width) / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax] - $height) / 2, [$core yMin]), [$core yMax] - $height)}]
  if {[$pin xMin] == [$die xMin]} {
    set x [$core xMin]
  } elseif {[$pin xMax] == [$die xMax]} {
    set x [expr {[$core xMax] - $width}]
  } elseif {[$pin yMin] == [$die yMin]} {
    set y [$core yMin]
  } else {
    set y [expr {[$core yMax] - $height}]
  }
  $inst setLocation $x $y
  dict set buffer_spots $inst [list $x $y [$bterm getIoType]]
}

# Port registers by their pins
# The first registers of a port, found through at most fourteen gates on the
# D side of an input or the Q side of an output, are moved beside its buffer,
# a few microns into the core, where the port has at most 32 of them. The
# gates before them move along where they are eight at most. Timing-driven
# placement pulls some of them across the die to their loads, and the
# port's path would then cross the block inside the port's own budget. A
# clock gate whose enable the port drives counts as one of its registers.
proc port_cone {inst direction} {
  set gates {}
  set registers {}
  set frontier [list $inst]
  for {set depth 0} {$depth < 15 && [llength $frontier]} {incr depth} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        if {$direction eq "INPUT" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $cell || ($direction eq "INPUT" ? ![$other isInputSignal] : ![$other isOutputSignal])} {
            continue
          }
          set master [$neighbour getMaster]
          set pin [[$other getMTerm] getName]
          if {[$master isBlock]} {
            return {}
          } elseif {[$master isSequential] || [string match ICG* [$master getName]]} {
            if {$direction eq "OUTPUT" || $pin in {D ENA}} {
              lappend registers $neighbour
            } elseif {$pin ni {SE SI}} {
              return {}
            }
          } elseif {$depth < 14} {
            lappend gates $neighbour
            lappend next $neighbour
          } else {
            return {}
          }
        }
      }
    }
    set frontier [lsort -unique $next]
  }
  set registers [lsort -unique $registers]
  set gates [lsort -unique $gates]
  if {![llength $registers] || [llength $registers] > 32} {
    return {}
  }
  if {[llength $gates] > 8} {
    set gates {}
  }
  return [list $registers $gates]
}
set moved 0
set step [expr {3 * [$block getDbUnitsPerMicron]}]
dict for {inst spot} $buffer_spots {
  lassign $spot x y direction
  set cone [port_cone $inst $direction]
  if {![llength $cone]} {
    continue
  }
  lassign $cone registers gates
  set far {}
  foreach register $registers {
    set box [$register getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$distance >= 5 * $step} {
      lappend far $register
    }
  }
  if {![llength $far]} {
    continue
  }
  # Cells go in rows of four along the edge, one row every 3 um into the core
  set into_x [expr {$x == [$core xMin] ? 1 : ($x + [[$inst getMaster] getWidth] == [$core xMax] ? -1 : 0)}]
  set into_y [expr {$into_x != 0 ? 0 : ($y == [$core yMin] ? 1 : -1)}]
  set index 0
  foreach cell [concat $far $gates] {
    set depth [expr {$step * (1 + $index / 4)}]
    set side [expr {round((($index % 4) - 1.5) * $step / 3)}]
    set place_x [expr {$x + $into_x * $depth + ($into_x == 0 ? $side : 0)}]
    set place_y [expr {$y + $into_y * $depth + ($into_y == 0 ? $side : 0)}]
    $cell setLocation [expr {min(max($place_x, [$core xMin]), [$core xMax] - [[$cell getMaster] getWidth])}] \
      [expr {min(max($place_y, [$core yMin]), [$core yMax] - [[$cell getMaster] getHeight])}]
    incr index
  }
  incr moved [llength $far]
}
puts "global_place: [dict size $buffer_spots] port buffers by their pins, $moved port registers moved to them"
write_db $flow_dir/3_global.odb
