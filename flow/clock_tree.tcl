# Clock trees for core_clk and fabric_clk, then repair on the built tree

source flow/load_corners.tcl
source flow/report_stage.tcl
read_db $flow_dir/5_placed.odb
read_sdc $sdc_file
source flow/rc.tcl
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
source flow/clock_gate_clones.tcl

# Clock gates that will drive a subtree
# Sized before the tree, so that the builder balances each gated branch
# with the gate that will drive it. A gate is found by what its gated clock
# net loads: the clock pins on the net, summed from the libraries, at or over
# clock_gate_strong_load (flow/settings.tcl tells how it was derived).
set gate_master [[ord::get_db] findMaster $clock_gate_strong]
set gates_sized 0
set gates_kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set load 0.0
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set cell [[[$iterm getInst] getMaster] getName]
    set port [lindex [get_lib_pins -quiet "*/$cell/[[$iterm getMTerm] getName]"] 0]
    if {$port ne ""} {
      set load [expr {$load + [get_property $port capacitance]}]
    }
  }
  if {$load >= $clock_gate_strong_load} {
    $inst swapMaster $gate_master
    incr gates_sized
  } else {
    incr gates_kept
  }
}
puts "clock_tree: $gates_sized clock gates with $clock_gate_strong_load fF or more of clock pins sized to $clock_gate_strong before the tree, $gates_kept kept"

# SRAM clock pins
# A macro clock pin loads its net like fifty flop pins (25 fF), so it gets a
# buffer of its own beside its pins before the tree is built, which the
# builder then balances like a flop. Where the layout tool's builder gives
# each macro clock pin a leaf buffer of its own, the hook says so and the
# pins stay on the clock nets.
set dbu [$block getDefUnits]
set sram_count 0
if {![layout_hook clock_tree_macros]} {
  set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
  set gap [expr {round($sram_clock_buffer_gap * $dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {$pin_name ni $sram_clock_pins || [$iterm getNet] eq "NULL"} {
        continue
      }
      set clock_net [$iterm getNet]
      set pin_box [$iterm getBBox]
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

      # The buffer stands just outside the macro on the side of its pins
      set macro_box [$inst getBBox]
      if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set buffer_x [expr {[$macro_box xMin] - $gap - [$sram_buffer_master getWidth]}]
      } else {
        set buffer_x [expr {[$macro_box xMax] + $gap}]
      }
      set buffer [odb::dbInst_create $block $sram_buffer_master "[$inst getName]_${pin_name}_clock_buffer"]
      $buffer setLocation $buffer_x $pin_y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block "[$inst getName]_${pin_name}_clock"]
      $net setSigType CLOCK
      $iterm disconnect
      [$buffer findITerm A] connect $clock_net
      [$buffer findITerm Y] connect $net
      $iterm connect $net
      incr sram_count
    }
  }
  global_connect
  puts "clock_tree: $sram_count SRAM clock pins behind buffers of their own"
}
# The sized gates and any SRAM buffers take their legal places
detailed_placement

# Plain tree to the same aims
# The plain command takes no slew or skew bound. The builder aims its slew
# below the clock-path transition limit, so the limit is lowered to the aim
# for the tree alone (the constraints are read again below), and the gated
# branches are balanced level by level against the free ones.
if {![layout_hook clock_tree_build]} {
  set_max_transition $clock_max_slew -clock_path [all_clocks]
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -balance_levels
}

# Trunk buffers at the centre of far loads, sized for their loads' slew,
# and legal places for them
source flow/clock_trunks.tcl
if {$trunk_moves || $trunk_sizes} {
  detailed_placement
}

# Port budgets follow the built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source flow/sram_clock.tcl

# Chains reordered by clock leaf before any hold repair
source flow/scan_order.tcl

report_clock_skew -setup
report_clock_skew -hold
report_stage clock_tree

# Repair on the tree
# scan_en is free here rather than held at 0, so that the shift paths into
# the scan inputs get their hold repair along with the functional ones. Hold
# is then repaired once more with scan_en held at 0, as the gate times it,
# because some input paths read a few tenths of a ps worse that way.
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement

# Hold once more after legalising
# Legalising the repair's cells can take a tenth of a ps from the worst hold
# path (9.9 ps at seed 3), and a second round mends it. Where no path is
# short the round finds nothing to do.
estimate_parasitics -placement
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement

estimate_parasitics -placement
report_stage clock_tree_repaired
stage_gate clock_tree
write_db $flow_dir/6_clock_tree.odb
