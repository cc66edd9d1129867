# Clock trees for core_clk and fabric_clk, then repair on the built tree

source flow/load_corners.tcl
source flow/report_stage.tcl
read_db $flow_dir/5_placed.odb
read_sdc $sdc_file
source flow/rc.tcl
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the flops. They are taken off before the tree is built and put on
# the nearest leaf of the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $sram_clock_pins || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "clock_tree: [llength $sram_clocks] SRAM clock pins taken off the tree"

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -no_inverters

# Leaves of the tree below a net: nets that reach flops through buffers alone
proc register_leaves {root} {
  set leaves {}
  set frontier [list $root]
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    set reaches_flop 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDF* $master_name]} {
        set reaches_flop 1
      } elseif {[string match BUF* $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      }
    }
    if {$reaches_flop} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM clock buffers
# A macro clock pin loads its net like fifty flop pins, which on a leaf net
# made the macros up to 70 ps later than their flops. Each macro gets its own
# buffer instead, fed from the net one level above its nearest leaf, so that
# it takes the place of one more leaf buffer and is balanced with the flops.
set dbu [$block getDefUnits]
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set leaves_of {}
set buffer_of {}
foreach entry $sram_clocks {
  lassign $entry iterm net_name
  set macro [$iterm getInst]
  if {[dict exists $buffer_of [$macro getName]]} {
    $iterm connect [[[dict get $buffer_of [$macro getName]] findITerm Y] getNet]
    continue
  }
  if {![dict exists $leaves_of $net_name]} {
    dict set leaves_of $net_name [register_leaves [$block findNet $net_name]]
  }
  lassign [centre_of [$iterm getBBox]] pin_x pin_y
  set feed [$block findNet $net_name]
  set best_distance inf
  foreach leaf [dict get $leaves_of $net_name] {
    set leaf_buffer [driver_of $leaf]
    if {$leaf_buffer eq "NULL"} {
      continue
    }
    lassign [$leaf_buffer getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$distance < $best_distance} {
      set feed [[$leaf_buffer findITerm A] getNet]
      set best_distance $distance
    }
  }

  # The buffer stands just outside the macro on the side of its pins
  set macro_box [$macro getBBox]
  set gap [expr {round($sram_clock_buffer_gap * $dbu)}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set buffer_x [expr {[$macro_box xMin] - $gap - [$sram_buffer_master getWidth]}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $gap}]
  }
  set name "[$macro getName]_clock_buffer"
  set buffer [odb::dbInst_create $block $sram_buffer_master $name]
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "[$macro getName]_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  dict set buffer_of [$macro getName] $buffer
  puts [format "clock_tree: %s fed from %s, %.1f um from that leaf" [$macro getName] [$feed getName] \
    [expr {$best_distance / double($dbu)}]]
}
global_connect
detailed_placement

# Port budgets follow the built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_clock_skew -setup
report_clock_skew -hold
report_stage clock_tree

# Repair on the tree
# scan_en is free here rather than held at 0, so that the shift paths into
# the scan inputs get their hold repair along with the functional ones.
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
report_stage clock_tree_repaired
write_db $flow_dir/6_clock_tree.odb
