# Repair and detailed placement

source flow/load.tcl
read_db $flow_dir/4_stitched.odb
read_sdc $sdc_file
source flow/rc.tcl
set_dont_use $dont_use_cells

# scan_en is held by case analysis in this mode, so its buffer tree has to
# be asked for.
estimate_parasitics -placement
repair_design -case_ports

# Setup repair on ideal clocks
repair_timing -setup

detailed_placement
improve_placement
check_placement

write_db $flow_dir/5_placed.odb
write_def $flow_dir/rbm_placed.def
