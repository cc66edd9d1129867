# Global route and repair on its wires

source flow/load_corners.tcl
source flow/report_stage.tcl
read_db $flow_dir/6_clock_tree.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source flow/rc.tcl
set_dont_use $dont_use_cells

# Clock trunks on M5 and above
# The tree is built for wires on M5, and a long trunk routed on the lower
# layers misses the 60 ps slew limit at SS. The range holds the nets between
# tree buffers, and the leaf nets to the registers use every layer.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_wire_layer-$max_routing_layer

# Clock trunks under a rule of twice the width and spacing
# The global router gives each trunk the room of that rule. The detailed
# router keeps the least width on every layer and writes the wires as taper
# (DRT-9973: the cuts under a wide wire would have to be as wide), so a
# trunk keeps a plain wire's resistance, and its slew is bounded by its
# length (flow/clock_trunks.tcl).
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set trunk 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isSequential] || [$master isBlock])} {
      set trunk 0
      break
    }
  }
  if {$trunk} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_count
  }
}
puts "global_route: $trunk_count clock trunks under the double rule"
global_route -congestion_report_file $flow_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# Repair on the routed estimate
# As after the tree, scan_en is free during repair so that shift paths keep
# their hold, and held for a last hold repair of the functional paths.
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
repair_design
set setup_repair_margin $setup_margin
if {![layout_hook setup_repair]} {
  repair_timing -setup -setup_margin $setup_margin
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_repaired.rpt
check_placement

estimate_parasitics -global_routing
report_stage global_route_repaired
puts "global_route: [check_antennas] antenna violations on the global routes"
stage_gate global_route
write_db $flow_dir/7_global_route.odb
