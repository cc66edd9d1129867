# Timing repair on the routed design

source flow/load_corners.tcl
source flow/report_stage.tcl
read_db $flow_dir/9_routed.odb
read_modes
source flow/rc.tcl
set_dont_use $dont_use_cells
set extract_args [list -ext_model_file $extraction_rules]
set route_args [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer]

extract_parasitics {*}$extract_args -for_timing
report_stage extracted

# Scan enable tree freed
# The tree was kept from the repairs before routing, which time the
# functional mode alone, where scan_en is held. Both modes are timed here,
# so its slew on the routed wires is repaired with the rest.
set block [ord::get_db_block]
set scan_buffer [[lindex [[[$block findBTerm $scan_enable_port] getNet] getITerms] 0] getInst]
set scan_nets {}
foreach iterm [$scan_buffer getITerms] {
  if {[$iterm isOutputSignal]} {
    lappend scan_nets [$iterm getNet]
  }
}
set freed 0
while {[llength $scan_nets]} {
  set scan_nets [lassign $scan_nets net]
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![$inst isDoNotTouch]} {
      continue
    }
    $inst setDoNotTouch 0
    incr freed
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend scan_nets [$output getNet]
      }
    }
  }
}
puts "repair_routed: $freed cells of the scan enable tree free for repair"

# Repair on the extracted wires
# The layout tool's own step refines this where it has one. Otherwise slew,
# setup and hold are repaired on the extracted wires, the cells are legalized, the
# nets of every new, moved or resized cell lose their wires, and the router
# reconnects them. Without this step a tool with no hook of its own would
# hand on the unrepaired layout as the final one.
if {![layout_hook routed_repair]} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $routed_setup_margin
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $routed_hold_margin
  set_dont_use $hold_cells
  detailed_placement
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
  filler_placement $filler_cells
  global_connect
  puts "routed_repair: plain repair, $changed cells new, moved or resized"
}
check_placement
extract_parasitics {*}$extract_args -for_timing
report_stage repair_routed
stage_gate repair_routed

write_db $flow_dir/10_final.odb
write_def $flow_dir/rbm_final.def
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $flow_dir/reports/final_setup.rpt
report_checks -path_delay min -scenes {fast fast_shift} -group_path_count 5 -format end > $flow_dir/reports/final_hold.rpt
