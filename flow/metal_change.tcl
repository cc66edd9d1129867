# Metal-only change on release 2.0's routed database

source flow/load_corners.tcl
source flow/report_stage.tcl
set base_odb $::env(METAL_BASE)
set patch_file $::env(METAL_PATCH)
set metal_dir $::env(METAL_DIR)
read_db $base_odb
read_modes
source flow/rc.tcl
set_dont_use $dont_use_cells
set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
set route_args [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer]

extract_parasitics {*}$extract_args -for_timing
report_stage metal_base

# Patch
# Every line is checked before anything is edited, so a patch that does not
# fit the base leaves no half-made change.
set block [ord::get_db_block]
set edits {}
set line_number 0
set stream [open $patch_file]
foreach line [split [read $stream] "\n"] {
  incr line_number
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 4 || [lindex $line 0] ni {expect connect}} {
    error "metal_change: $patch_file:$line_number: not 'expect|connect INSTANCE PIN NET': $line"
  }
  lassign $line verb inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal_change: $patch_file:$line_number: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "metal_change: $patch_file:$line_number: $inst_name has no pin $pin_name"
  }
  if {$verb eq "expect"} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $net_name} {
      set found [expr {$net eq "NULL" ? "no net" : [$net getName]}]
      error "metal_change: $patch_file:$line_number: $inst_name/$pin_name is on $found, not $net_name"
    }
  } else {
    lappend edits [list $iterm $net_name]
  }
}
close $stream

# Connections
# Spare cells and their tie nets are dont_touch, which is lifted for the
# edit alone and set again after it.
global_route -start_incremental
set touched {}
foreach edit $edits {
  lassign $edit iterm net_name
  set inst [$iterm getInst]
  set inst_kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    set old_kept [$old_net isDoNotTouch]
    $old_net setDoNotTouch 0
    dict set touched [$old_net getName] 1
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  $iterm disconnect
  $iterm connect $net
  dict set touched $net_name 1
  $inst setDoNotTouch $inst_kept
  if {$old_net ne "NULL"} {
    $old_net setDoNotTouch $old_kept
  }
}
set touched_nets {}
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend touched_nets $net
}
puts "metal_change: [llength $edits] pins moved, [llength $touched_nets] nets touched: [lsort [dict keys $touched]]"

# Routing of the touched nets
# Every other wire is held as the base has it. The plain step routes the
# touched nets through the incremental global route and the detailed
# router, which may shift a neighbour's wire and take the touched nets to
# any layer, so the frozen layers can then differ.
if {![layout_hook metal_route]} {
  global_route -end_incremental
  detailed_route {*}$route_args
}
puts "metal_change: [check_antennas] antenna violations"
check_placement

# Hold after the last edit
# The change adds no cell, so hold can only be mended with the spare cells
# of the patch. The gate below stops the stage where hold is under the
# margin, and the patch must then take a spare buffer into the path.
extract_parasitics {*}$extract_args -for_timing
report_stage metal_change
set endpoints {}
foreach edit $edits {
  set iterm [lindex $edit 0]
  if {[[[$iterm getInst] getMaster] isSequential] && [$iterm isInputSignal]} {
    lappend endpoints [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
}
report_checks -path_delay min_max -to [get_pins $endpoints] -group_path_count [llength $endpoints] -format end
stage_gate metal_change

write_db $metal_dir/11_metal.odb
write_def $metal_dir/rbm_final.def
file mkdir $metal_dir/reports
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $metal_dir/reports/final_setup.rpt
report_checks -path_delay min -scenes {fast fast_shift} -group_path_count 5 -format end > $metal_dir/reports/final_hold.rpt
