# Repair and detailed placement

source flow/load.tcl
read_db $flow_dir/4_stitched.odb
read_sdc $sdc_file
source flow/rc.tcl
set_dont_use $dont_use_cells

# Design repair
# scan_en is held by case analysis in this mode. Where the layout tool has no
# repair of such ports, the case is lifted for the repair, so that scan_en
# gets its buffer tree.
estimate_parasitics -placement
if {![layout_hook placed_repair]} {
  unset_case_analysis [get_ports $scan_enable_port]
  repair_design
  set_case_analysis 0 [get_ports $scan_enable_port]
}

# Setup repair on ideal clocks
repair_timing -setup

detailed_placement
improve_placement
check_placement

write_db $flow_dir/5_placed.odb
write_def $flow_dir/rbm_placed.def
