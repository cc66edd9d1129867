# Metal-only change on a routed base

source flow/load_corners.tcl
source flow/report_stage.tcl
set base_odb $::env(METAL_BASE_ODB)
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

# Frozen layers
# The change routes on metal_layers and reaches its pins through the cuts
# and metal below them, so every layer from the cut above the highest of
# them up must keep the base's shapes, on every net.
set tech_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend tech_layers [$layer getName]
  }
}
set change_top [lindex [split $metal_layers -] end]
set frozen_layers [lrange $tech_layers [expr {[lsearch -exact $tech_layers $change_top] + 1}] end]
puts "metal_change: frozen layers [join $frozen_layers { }]"

# A via counts on each of its layers, so that a moved via shows on its cut
# and on both metals
proc via_layer_names {via} {
  set names {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] ni $names} {
      lappend names [$layer getName]
    }
  }
  return $names
}

proc frozen_shapes {block frozen_layers} {
  set shapes [dict create]
  set via_names [dict create]
  set shape_itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set net_name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $shape_itr begin $wire
      while {[$shape_itr next $shape]} {
        set box "[$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set via_name [$via getName]
          if {![dict exists $via_names $via_name]} {
            dict set via_names $via_name [via_layer_names $via]
          }
          set layers [dict get $via_names $via_name]
          set item "$net_name $via_name $box"
        } else {
          set layers [list [[$shape getTechLayer] getName]]
          set item "$net_name $box"
        }
        foreach layer $layers {
          if {$layer in $frozen_layers} {
            dict lappend shapes $layer $item
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set box "[$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]"
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set layers [via_layer_names $via]
          set item "$net_name special [$via getName] $box"
        } else {
          set layers [list [[$sbox getTechLayer] getName]]
          set item "$net_name special $box"
        }
        foreach layer $layers {
          if {$layer in $frozen_layers} {
            dict lappend shapes $layer $item
          }
        }
      }
    }
  }
  dict for {layer items} $shapes {
    dict set shapes $layer [lsort $items]
  }
  return $shapes
}

set base_shapes [frozen_shapes $block $frozen_layers]

# Connections
# Spare cells and their tie nets are dont_touch, which is lifted for the
# edit alone and set again after it. Each touched net's pins are noted
# before and after, so that its wires can be kept where it only gains or
# only loses pins.
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

set pins_before [dict create]
foreach edit $edits {
  lassign $edit iterm net_name
  foreach net [list [$iterm getNet] [$block findNet $net_name]] {
    if {$net ne "NULL" && ![dict exists $pins_before [$net getName]]} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }
}

proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set inst_kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    set old_kept [$old_net isDoNotTouch]
    $old_net setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  if {$old_net ne "NULL"} {
    $old_net setDoNotTouch $old_kept
  }
  $inst setDoNotTouch $inst_kept
}

set touched {}
foreach edit $edits {
  lassign $edit iterm net_name
  if {[$iterm getNet] ne "NULL"} {
    dict set touched [[$iterm getNet] getName] 1
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  move_pin $iterm $net
  dict set touched $net_name 1
}
puts "metal_change: [llength $edits] pins moved, [dict size $touched] nets touched: [lsort [dict keys $touched]]"

# Wires of the touched nets
# A net that only gains pins keeps its wires and gets a branch to each new
# pin, and one that only loses pins keeps them but for the stubs to those
# pins, which the router takes off. Only a new net, or one that both gains
# and loses pins, is routed from nothing.
set touched_nets {}
set new_nets {}
set gains [dict create]
foreach net_name [lsort [dict keys $touched]] {
  set net [$block findNet $net_name]
  set before [expr {[dict exists $pins_before $net_name] ? [dict get $pins_before $net_name] : {}}]
  set after [net_pins $net]
  set gained {}
  foreach pin $after {
    if {$pin ni $before} {
      lappend gained $pin
    }
  }
  set lost {}
  foreach pin $before {
    if {$pin ni $after} {
      lappend lost $pin
    }
  }
  if {[llength $before] == 0 || [$net getWire] eq "NULL"} {
    set kind new
    lappend new_nets $net
  } elseif {[llength $gained] && [llength $lost]} {
    set kind "routed anew"
    odb::dbWire_destroy [$net getWire]
  } elseif {[llength $gained]} {
    set kind "keeps its wires, gains [join $gained { }]"
    dict set gains $net_name $gained
  } else {
    set kind "keeps its wires, loses [join $lost { }]"
  }
  puts "metal_change: $net_name [llength $before] -> [llength $after] pins, $kind"
  lappend touched_nets $net
}

# Branches
# A net that gains pins gets its branch as a net of its own, from the new
# pins to the nearest pin that the net had, which joins the branch for the
# route. Routed whole, the net would have the router rework its wire
# around the new branch, on the frozen layers too. The router takes the
# net's stub to that pin off as a dead end, so a copy of the net's wire,
# detached from every net during the route, replaces what is left of it
# afterwards, and the branch's wire and pins then go back to the net.
proc pin_distance {first second} {
  lassign [[$first getInst] getLocation] x1 y1
  lassign [[$second getInst] getLocation] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

set branches {}
dict for {net_name gained} $gains {
  set net [$block findNet $net_name]
  set new_pins {}
  set old_pins {}
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$pin in $gained} {
      lappend new_pins $iterm
    } else {
      lappend old_pins $iterm
    }
  }
  set nearest [lindex $old_pins 0]
  foreach iterm $old_pins {
    if {[pin_distance $iterm [lindex $new_pins 0]] < [pin_distance $nearest [lindex $new_pins 0]]} {
      set nearest $iterm
    }
  }
  set copy_net [odb::dbNet_create $block ${net_name}_copy]
  set copy [odb::dbWire_create $copy_net]
  $copy append [$net getWire]
  $copy detach
  set branch [odb::dbNet_create $block ${net_name}_branch]
  foreach iterm [concat $new_pins [list $nearest]] {
    move_pin $iterm $branch
  }
  puts "metal_change: ${net_name}_branch from [join [lmap iterm $new_pins {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] { }] to [[$nearest getInst] getName]/[[$nearest getMTerm] getName]"
  lappend branches [list $net $branch $copy_net $copy]
}

# Routing
# Only the new nets and the branches are edited again inside the
# incremental session, so that the global route gives them guides and
# leaves every other net's guides and wires as the base has them. The plain
# step keeps the routing layers at the change's own through the detailed
# route, which then takes them for the nets that it routes. Giving
# detailed_route its layer options instead would route again every net
# with wire above them. The frozen check below stops the stage wherever
# the router still went higher or shifted a neighbour there.
set routed_nets [concat $new_nets [lmap branch $branches {lindex $branch 1}]]
global_route -start_incremental
foreach net $routed_nets {
  foreach iterm [$net getITerms] {
    move_pin $iterm $net
  }
}
if {![layout_hook metal_route]} {
  set_routing_layers -signal $metal_layers
  global_route -end_incremental
  detailed_route
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_wire_layer-$max_routing_layer
}

foreach branch $branches {
  lassign $branch net branch_net copy_net copy
  if {[$branch_net getWire] eq "NULL"} {
    error "metal_change: [$branch_net getName] has no wire after the route"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $copy attach $net
  [$net getWire] append [$branch_net getWire]
  odb::dbNet_destroy $copy_net
  foreach iterm [$branch_net getITerms] {
    move_pin $iterm $net
  }
  odb::dbNet_destroy $branch_net
}

# The joined wires are checked for opens by the layout tool's own step,
# which OpenROAD lacks, so that without it the stage says so and sign-off's
# LVS is the first check of them
if {![layout_hook metal_wiring]} {
  puts "metal_change: wiring of the joined branches not checked"
}
puts "metal_change: [check_antennas] antenna violations"
check_placement

# Frozen check
# Every shape on the frozen layers must be the base's, on the same net and
# in the same place, or the stage stops before its database is written.
# The DEF of a failed change is kept apart for the metal record.
set final_shapes [frozen_shapes $block $frozen_layers]
set frozen_fields {}
set frozen_failed 0
foreach layer $frozen_layers {
  set old [expr {[dict exists $base_shapes $layer] ? [dict get $base_shapes $layer] : {}}]
  set new [expr {[dict exists $final_shapes $layer] ? [dict get $final_shapes $layer] : {}}]
  if {$old eq $new} {
    lappend frozen_fields "$layer [llength $old] kept"
    continue
  }
  set frozen_failed 1
  set old_count [dict create]
  foreach item $old {
    dict incr old_count $item
  }
  set added 0
  foreach item $new {
    if {[dict exists $old_count $item] && [dict get $old_count $item] > 0} {
      dict incr old_count $item -1
    } else {
      incr added
      if {$added <= 5} {
        puts "metal_change_frozen: $layer added: $item"
      }
    }
  }
  set removed 0
  dict for {item count} $old_count {
    if {$count > 0} {
      incr removed $count
      if {$removed <= 5} {
        puts "metal_change_frozen: $layer removed: $item"
      }
    }
  }
  lappend frozen_fields "$layer $added added $removed removed"
}
if {$frozen_failed} {
  write_def $metal_dir/rbm_frozen_failed.def
  error "metal_change_frozen: FAIL, [join $frozen_fields {, }]"
}
puts "metal_change_frozen: PASS, [join $frozen_fields {, }]"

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
