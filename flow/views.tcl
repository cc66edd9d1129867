# Hand-off views of the routed block, one corner a session
# VIEW_CORNER is slow or fast. With both corners loaded, a fast model takes
# the slow clock-to-output, which hides hold misses at the top level.

source flow/settings.tcl
set_thread_count $thread_count
set corner $::env(VIEW_CORNER)
set view_dir $flow_dir/views
file mkdir $view_dir

foreach liberty [dict get [list slow $liberty_files fast $fast_liberty_files] $corner] {
  read_liberty $liberty
}
read_db $flow_dir/10_final.odb
set ::clock_tree_built 1

# Constraints without the ports' driving cells
# The top level drives the pins with its own cells. Read with them, every
# arc of the model would carry the driver's delay as well.
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $sdc_file
rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
source flow/rc.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

write_timing_model -library_name rbm_$corner $view_dir/rbm_$corner.lib
if {$corner eq "slow"} {
  write_spef $view_dir/rbm.spef
  write_verilog $view_dir/rbm.v
  write_abstract_lef -bloat_occupied_layers $view_dir/rbm.lef
}
puts "views: $corner written to $view_dir"
