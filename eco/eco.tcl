# ECO on the routed design, and the final database and DEF
# Each patch in eco/patches/*.tcl is sourced in name order. A patch edits
# cells and nets, then leaves the changed nets' wires for the router.

source flow/load_corners.tcl
source flow/report_stage.tcl
read_db $flow_dir/9_routed.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source flow/rc.tcl
set_dont_use $dont_use_cells

set patches [lsort [glob -nocomplain eco/patches/*.tcl]]
puts "eco: [llength $patches] patches"
if {[llength $patches]} {
  remove_fillers
  global_route -start_incremental
  foreach patch $patches {
    puts "eco: $patch"
    source $patch
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $flow_dir/reports/eco_drc.rpt
  filler_placement $filler_cells
  global_connect
  check_placement
}

write_db $flow_dir/10_final.odb
write_def $flow_dir/rbm_final.def

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage eco
