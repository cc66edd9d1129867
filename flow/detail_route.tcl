# Detailed route, antennas, fill and the routed checks

source flow/load_corners.tcl
source flow/report_stage.tcl
read_db $flow_dir/8_shift_hold.odb
read_modes
source flow/rc.tcl

set report_dir $flow_dir/reports
file mkdir $report_dir

detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $report_dir/route_drc.rpt
puts "detail_route: [check_antennas -report_file $report_dir/antenna.rpt] antenna violations"

# Fill every row, after routing so that the router keeps its room
filler_placement $filler_cells
global_connect
check_placement

extract_parasitics -ext_model_file $extraction_rules -for_timing
report_stage detail_route
stage_gate detail_route

write_db $flow_dir/9_routed.odb
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $report_dir/routed_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end > $report_dir/routed_hold.rpt
