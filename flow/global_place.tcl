# Global placement

source flow/load.tcl
read_db $flow_dir/2_scan.odb
read_sdc $sdc_file
source flow/rc.tcl
set_dont_use $dont_use_cells

# Port buffers
# Every switching port gets its own buffer. buffer_ports passes over the
# ports under case analysis, so those get theirs by hand.
buffer_ports
foreach name {test_mode scan_en} {
  insert_buffer -net [[[ord::get_db_block] findBTerm $name] getNet] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name ${name}_buffer
}

global_placement -timing_driven -density $placement_density -random_seed $placement_seed
write_db $flow_dir/3_global.odb
