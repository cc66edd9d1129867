# Targets of the specification that sign-off does not measure, on a placed or routed DEF

source flow/load.tcl
set_thread_count 4
set def_file $::env(TARGETS_DEF)
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "check_targets: FAIL $text"
}

proc um2 {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# Utilization over the core
# Fillers and decaps fill what is left, so they are not counted. The core is
# sized at the starting utilization, and scan, buffers, taps, the clock tree
# and repair may add up to ten points to it.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used_area 0.0
set spare_area 0.0
set spare_count 0
set logic_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    continue
  }
  set used_area [expr {$used_area + [um2 $master]}]
  if {[string match $spare_pattern [$inst getName]]} {
    set spare_area [expr {$spare_area + [um2 $master]}]
    incr spare_count
  }
  if {[$master isBlock] || $type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    continue
  }
  incr logic_count
  if {[string match *_SL [$master getName]]} {
    incr slvt_count
  }
}
set placed_utilization [expr {$used_area / $core_area}]
set upper_bound [expr {$utilization + 0.10}]
puts [format "check_targets: utilization %.1f%% (%.0f um2 of cells and macros over a core of %.0f um2), target %.0f%% to %.0f%%" \
  [expr {100 * $placed_utilization}] $used_area $core_area [expr {100 * $utilization}] [expr {100 * $upper_bound}]]
puts [format "check_targets: %d spare cells, %.1f um2 (%.2f%% of the core), counted in the utilization" \
  $spare_count $spare_area [expr {100 * $spare_area / $core_area}]]
if {$placed_utilization < $utilization || $placed_utilization > $upper_bound} {
  fail [format "utilization %.1f%% lies outside %.0f%% to %.0f%%" \
    [expr {100 * $placed_utilization}] [expr {100 * $utilization}] [expr {100 * $upper_bound}]]
}

# SLVT share of the logic instances (taps, endcaps, fillers and macros left out)
if {$logic_count == 0} {
  fail "no logic instances in $def_file"
} else {
  set slvt_share [expr {double($slvt_count) / $logic_count}]
  puts [format "check_targets: SLVT %d of %d logic instances (%.1f%%), limit 25%%" $slvt_count $logic_count [expr {100 * $slvt_share}]]
  if {$slvt_share > 0.25} {
    fail [format "SLVT on %.1f%% of instances, over 25%%" [expr {100 * $slvt_share}]]
  }
}

# Port cells and registers by their pins
# Every signal port outside the clocks and scan chains meets a cell of its
# own within port_cell_distance of the pin, and every first register of the
# port lies within port_register_distance, so that the views' arcs hold no
# long wire. The chains' ports are left out because the stitching orders
# their flops by location, not by pin. A port with more first registers than
# max_first_registers, or whose walk goes deeper than max_depth cells, fails
# by name, because such a walk has climbed into a reset or enable tree.
set port_cell_distance 20.0
set port_register_distance 40.0
set max_first_registers 64
set max_depth 32

proc distance {box inst} {
  set cell [$inst getBBox]
  expr {(abs(([$box xMin] + [$box xMax] - [$cell xMin] - [$cell xMax]) / 2.0) +
         abs(([$box yMin] + [$box yMax] - [$cell yMin] - [$cell yMax]) / 2.0)) / $::dbu}
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Walk to the first registers
# Forward from an input through the pins that each net drives, back from an
# output through each net's driver, and on through combinational cells only.
# A flop's D is a first register, and so is a clock gate's enable, which the
# gate latches. Scan enables and scan inputs end the walk uncounted. A clock
# pin, a macro pin, another port or an undriven net is a fault: the
# interface registers every synchronous port in flops, and the plan puts
# those in the columns by the pins, never in a macro.
proc first_registers {bterm} {
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  set registers {}
  set scan_pins 0
  set faults {}
  set cells 0
  set depth 0
  set frontier [list [$bterm getNet]]
  array set seen [list [lindex $frontier 0] 1]
  while {[llength $frontier]} {
    incr depth
    if {$depth > $::max_depth} {
      lappend faults "walk deeper than $::max_depth cells"
      break
    }
    set next {}
    foreach net $frontier {
      set pins {}
      foreach iterm [$net getITerms] {
        if {$forward ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
          lappend pins $iterm
        }
      }
      set others {}
      foreach other [$net getBTerms] {
        if {$other ne $bterm} {
          lappend others [$other getName]
        }
      }
      if {[llength $others] && ($forward || ![llength $pins])} {
        lappend faults "reaches port [lindex $others 0]"
      } elseif {!$forward && ![llength $pins]} {
        lappend faults "net [$net getName] has no driver"
      }
      foreach iterm $pins {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
          lappend faults "reaches macro pin [$inst getName]/$pin"
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          lappend faults "reaches clock pin [$inst getName]/$pin"
        } elseif {![$master isSequential]} {
          incr cells
          foreach other [$inst getITerms] {
            if {$forward ? ![$other isOutputSignal] : ![$other isInputSignal]} {
              continue
            }
            set other_net [$other getNet]
            if {$other_net ne "NULL" && ![info exists seen($other_net)]} {
              set seen($other_net) 1
              lappend next $other_net
            }
          }
        } elseif {$forward && $pin in {SE SI}} {
          incr scan_pins
        } else {
          dict set registers $inst 1
        }
      }
    }
    if {[dict size $registers] > $::max_first_registers} {
      lappend faults "over $::max_first_registers first registers"
      break
    }
    set frontier $next
  }
  return [list [dict keys $registers] $scan_pins $cells [expr {$depth - 1}] [lsort -unique $faults]]
}

set far_cells {}
set far_registers {}
set walk_faults {}
set unread {}
set unregistered {}
set scan_only {}
set ports 0
set fewest_registers {}
set most_registers {0 {}}
set farthest {-1 {} {}}
set deepest {0 {}}
file mkdir build/checks/targets
set table_file build/checks/targets/[file rootname [file tail $def_file]]_ports.tsv
set table [open $table_file w]
puts $table "port\tdirection\tfirst cell um\tcells\tdepth\tfirst registers\tfarthest um\tfarthest register"
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [matches $name [list $core_clock_port $fabric_clock_port {*}$scan_port_patterns]]} {
    continue
  }
  set iterms [$net getITerms]
  if {![llength $iterms]} {
    lappend unread $name
    continue
  }
  if {[llength $iterms] != 1} {
    fail "port $name drives [llength $iterms] cells instead of one buffer"
    continue
  }
  incr ports
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set cell_distance [distance $pin [[lindex $iterms 0] getInst]]
  if {$cell_distance > $port_cell_distance} {
    lappend far_cells [format "%s %.1f um" $name $cell_distance]
  }

  lassign [first_registers $bterm] registers scan_pins cells depth faults
  set far_distance -1
  set far_register {}
  foreach register $registers {
    set register_distance [distance $pin $register]
    if {$register_distance > $far_distance} {
      set far_distance $register_distance
      set far_register [$register getName]
    }
  }
  puts $table [format "%s\t%s\t%.1f\t%d\t%d\t%d\t%s\t%s" $name [string tolower [$bterm getIoType]] $cell_distance \
    $cells $depth [llength $registers] [expr {$far_distance < 0 ? "-" : [format %.1f $far_distance]}] $far_register]
  if {[llength $faults]} {
    lappend walk_faults "$name: [join $faults {, }]"
    continue
  }
  if {![llength $registers]} {
    if {$scan_pins && $name eq $scan_enable_port} {
      lappend scan_only $name
    } elseif {$cells <= 1 && !$scan_pins} {
      lappend unread $name
    } else {
      lappend unregistered $name
    }
    continue
  }
  if {$fewest_registers eq {} || [llength $registers] < $fewest_registers} {
    set fewest_registers [llength $registers]
  }
  if {[llength $registers] > [lindex $most_registers 0]} {
    set most_registers [list [llength $registers] $name]
  }
  if {$depth > [lindex $deepest 0]} {
    set deepest [list $depth $name]
  }
  if {$far_distance > [lindex $farthest 0]} {
    set farthest [list $far_distance $name $far_register]
  }
  if {$far_distance > $port_register_distance} {
    lappend far_registers [format "%s %.1f um at %s (the farthest of %d)" $name $far_distance $far_register [llength $registers]]
  }
}
close $table

puts [format "check_targets: %d ports, %d with their first cell over %.0f um from the pin, %d with a first register over %.0f um" \
  $ports [llength $far_cells] $port_cell_distance [llength $far_registers] $port_register_distance]
if {[lindex $farthest 0] >= 0} {
  puts [format "check_targets: %d to %d first registers a port (most at %s), up to %d cells deep (%s), the farthest %.1f um from its pin (%s at %s)" \
    $fewest_registers {*}$most_registers {*}$deepest {*}$farthest]
}
puts "check_targets: ports read by no cell beyond their buffer: [lsort $unread]"
puts "check_targets: ports that reach scan pins only: [lsort $scan_only]"
puts "check_targets: port walks in $table_file"
if {!$ports} {
  fail "no signal port with a cell of its own in $def_file"
}
proc fail_each {label items} {
  foreach text [lrange $items 0 9] {
    fail "$label: $text"
  }
  if {[llength $items] > 10} {
    fail "$label: [expr {[llength $items] - 10}] more ports"
  }
}
fail_each "port cell far from its pin" $far_cells
fail_each "port register far from its pin" $far_registers
fail_each "port walk" $walk_faults
fail_each "port reaches no register" $unregistered

if {[llength $failures]} {
  puts "check_targets: FAIL, [llength $failures] targets missed in $def_file"
  exit 1
}
puts "check_targets: PASS $def_file"
