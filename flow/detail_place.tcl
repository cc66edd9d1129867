# Repair and detailed placement

source flow/load.tcl
source flow/report_stage.tcl
read_db $flow_dir/4_stitched.odb

# Both modes together, so that the scan enable's tree is repaired against
# its bound in shift while the functional paths keep their own
read_sdc -mode func $sdc_file
read_sdc -mode shift $shift_sdc_file
define_scene slow -mode func -liberty $liberty_files
define_scene slow_shift -mode shift -liberty $liberty_files
set_mode func
source flow/rc.tcl
set_dont_use $dont_use_cells

# Design repair
# scan_en is held by case analysis in the functional mode. Where the layout
# tool has no repair of such ports, the case is lifted for the repair, so that
# scan_en gets its buffer tree.
estimate_parasitics -placement
if {![layout_hook placed_repair]} {
  unset_case_analysis [get_ports $scan_enable_port]
  repair_design
  set_case_analysis 0 [get_ports $scan_enable_port]
}

# Setup repair on ideal clocks
set setup_repair_margin 0
if {![layout_hook setup_repair]} {
  repair_timing -setup
}

# Scan enable tree kept
# The later repairs time the functional mode alone, where scan_en is held,
# and would undo its tree against its bound in shift.
set block [ord::get_db_block]
set scan_nets [list [[$block findBTerm $scan_enable_port] getNet]]
set scan_cells 0
while {[llength $scan_nets]} {
  set scan_nets [lassign $scan_nets net]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    $inst setDoNotTouch 1
    incr scan_cells
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend scan_nets [$output getNet]
      }
    }
  }
}
puts "detail_place: $scan_cells cells of the scan enable tree kept as they are"

# Port clock gates between their pins and their sinks
# A clock gate whose enable an input port drives, through at most ten gates
# and among at most 32 first registers of the port (those that global
# placement moves to the pin), and whose registers lie more than
# port_gate_reach from the port's pin (Manhattan, to their middle), is put
# port_gate_reach from the pin on the way to them, and fixed once legal.
# The clock tree builder otherwise moves each gate to its sinks, which can
# take a port's first registers beyond the 40 um that the port check allows.
# A fixed gate drives a subtree, so it takes the strong gate here, since it
# cannot be sized in place later.
set port_gate_reach 30.0
source flow/port_gates.tcl
set fixed_gates {}
set gate_pins {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || ![$net isDoNotTouch] || [llength [$net getITerms]] != 1} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set pin [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  foreach gate [port_clock_gates [[lindex [$net getITerms] 0] getInst]] {
    dict set fixed_gates [$gate getName] $gate
    dict lappend gate_pins [$gate getName] $pin
  }
}
set gate_master [[ord::get_db] findMaster $clock_gate_strong]
set reach [expr {$port_gate_reach * [$block getDbUnitsPerMicron]}]
foreach {name gate} $fixed_gates {
  # The middle of its registers, and of its ports' pins
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  set clock_net [[$gate findITerm GCLK] getNet]
  if {$clock_net eq "NULL"} {
    dict unset fixed_gates $name
    continue
  }
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {!$count} {
    dict unset fixed_gates $name
    continue
  }
  set sink_x [expr {$sum_x / $count}]
  set sink_y [expr {$sum_y / $count}]
  set pins [dict get $gate_pins $name]
  set pin_x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 0}]] / double([llength $pins])}]
  set pin_y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / double([llength $pins])}]
  set distance [expr {abs($sink_x - $pin_x) + abs($sink_y - $pin_y)}]
  if {$distance <= $reach} {
    dict unset fixed_gates $name
    continue
  }
  set share [expr {$reach / $distance}]
  if {[[$gate getMaster] getName] eq $clock_gate_cell} {
    $gate swapMaster $gate_master
  }
  set master [$gate getMaster]
  set core [$block getCoreArea]
  set x [expr {round($pin_x + $share * ($sink_x - $pin_x) - [$master getWidth] / 2.0)}]
  set y [expr {round($pin_y + $share * ($sink_y - $pin_y) - [$master getHeight] / 2.0)}]
  $gate setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
}
puts "detail_place: [dict size $fixed_gates] port clock gates whose registers lie over $port_gate_reach um from their pins placed toward them, $port_gate_reach um from the pins"

source flow/spare_cells.tcl
detailed_placement

# Port buffers stay at their pins
# Once legal, each buffer on a kept port net is fixed in place, so that the
# placement improvement that follows does not pull a buffer with a wide cone
# toward its gates.
set fixed_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net isDoNotTouch] && [llength [$net getITerms]] == 1} {
    [[lindex [$net getITerms] 0] getInst] setPlacementStatus FIRM
    incr fixed_buffers
  }
}
puts "detail_place: $fixed_buffers port buffers fixed at their pins"
dict for {name gate} $fixed_gates {
  $gate setPlacementStatus FIRM
}
puts "detail_place: [dict size $fixed_gates] port clock gates, as $clock_gate_strong, fixed"

improve_placement
check_placement

# Gate on ideal clocks
# Hold is left to the stages after the tree.
estimate_parasitics -placement
report_stage detail_place
stage_gate detail_place

write_db $flow_dir/5_placed.odb
write_def $flow_dir/rbm_placed.def
