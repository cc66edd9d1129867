# Global route and repair on its wires

source flow/load_corners.tcl
source flow/report_stage.tcl
read_db $flow_dir/6_clock_tree.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source flow/rc.tcl
set_dont_use $dont_use_cells

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
global_route -congestion_report_file $flow_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# Repair on the routed estimate
# As after the tree, scan_en is free during repair so that shift paths keep
# their hold.
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_repaired.rpt
check_placement

estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
report_stage global_route_repaired
puts "global_route: [check_antennas] antenna violations on the global routes"
write_db $flow_dir/7_global_route.odb
