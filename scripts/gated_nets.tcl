# Longest gated clock nets of a database: GATED_DATABASE, GATED_COUNT rows

source flow/settings.tcl
set_thread_count 1
read_db $::env(GATED_DATABASE)
set row_count 20
if {[info exists ::env(GATED_COUNT)]} {
  set row_count $::env(GATED_COUNT)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Half the perimeter of the box round some points, in um
proc span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]
}

# Each gate's subtree, from its gated net through the tree's buffers down to
# the registers and macro pins. The gated net is the longest net in it, and
# the sinks' span counts the gate's own pin too.
set rows {}
set gate_count 0
set over 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  incr gate_count
  set nets [list $gated_net]
  set sinks [list [pin_centre [$inst findITerm GCLK]]]
  set sink_count 0
  set macro_pins 0
  set longest 0.0
  set longest_net ""
  set buffers 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set points {}
    foreach iterm [$net getITerms] {
      lappend points [pin_centre $iterm]
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[regexp {^BUF} [$master getName]]} {
        incr buffers
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
        continue
      }
      lappend sinks [pin_centre $iterm]
      incr sink_count
      if {[$master isBlock]} {
        incr macro_pins
      }
    }
    set net_span [span $points]
    if {$net_span > $longest} {
      set longest $net_span
      set longest_net [$net getName]
    }
  }
  if {$longest > $clock_gate_clone_span} {
    incr over
  }
  lappend rows [list $longest [$inst getName] [[$inst getMaster] getName] $sink_count $macro_pins \
    $buffers [format "%.2f" [span $sinks]] $longest_net]
}

if {!$gate_count} {
  puts "gated_nets: FAIL no clock gate drives a net in $::env(GATED_DATABASE)"
  exit 1
}
set rows [lsort -real -decreasing -index 0 $rows]
puts [format "gated_nets: %s: %d clock gates, %d with a net over %s um behind them, longest %.2f um" \
  $::env(GATED_DATABASE) $gate_count $over $clock_gate_clone_span [lindex $rows 0 0]]
puts [format "%-9s %-9s %-6s %-6s %-8s %-20s %-50s %s" net_um span_um sinks macros buffers cell gate longest_net]
foreach row [lrange $rows 0 [expr {$row_count - 1}]] {
  lassign $row longest name master sinks macro_pins buffers sink_span net
  puts [format "%-9.2f %-9s %-6d %-6d %-8d %-20s %-50s %s" $longest $sink_span $sinks $macro_pins $buffers $master $name $net]
}
