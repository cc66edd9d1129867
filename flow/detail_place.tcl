# Repair and detailed placement

source flow/load.tcl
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
repair_timing -setup

# Scan enable tree kept
# The later repairs time the functional mode alone, where scan_en is held,
# and took its tree back to 1,370 ps against the 1,111 ps bound in shift.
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

detailed_placement

# Port buffers stay at their pins
# Once legal, each buffer on a kept port net is fixed in place, so that the
# placement improvement that follows does not pull a buffer with a wide cone
# toward its gates (enq_valid's buffer moved 30 um in a trial).
set fixed_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net isDoNotTouch] && [llength [$net getITerms]] == 1} {
    [[lindex [$net getITerms] 0] getInst] setPlacementStatus FIRM
    incr fixed_buffers
  }
}
puts "detail_place: $fixed_buffers port buffers fixed at their pins"
improve_placement
check_placement

write_db $flow_dir/5_placed.odb
write_def $flow_dir/rbm_placed.def
