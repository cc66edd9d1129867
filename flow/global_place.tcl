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

# Regions of the plan

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc plain_name {inst} {
  regsub -all {\\} [$inst getName] {} name
  return $name
}

proc insts_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  return $found
}

proc is_cone_end {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(SDFH|DFF|ICG)} [$master getName]]}]
}

# Logic cells in the fanin of the data inputs of the given flops and macros,
# back to the nearest flops, macros and ports
proc fanin_cells {ends} {
  set seen [dict create]
  set frontier {}
  foreach inst $ends {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK clk SE SI}} {
        lappend frontier $iterm
      }
    }
  }
  while {[llength $frontier]} {
    set frontier [lassign $frontier iterm]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {[is_cone_end $inst] || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend frontier $input
        }
      }
    }
  }
  return [dict values $seen]
}

proc um_box {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

proc macro_named {pattern} {
  set found [insts_matching $pattern]
  if {[llength $found] != 1} {
    error "regions: [llength $found] macros match $pattern"
  }
  return [um_box [lindex $found 0]]
}

proc cell_area {insts} {
  set dbu [[ord::get_db_block] getDefUnits]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc own_cells {insts} {
  set own {}
  foreach inst $insts {
    if {[$inst getGroup] eq "NULL"} {
      lappend own $inst
    }
  }
  return $own
}

# Region of the given type with boxes in um. An instance already in a group
# stays there.
proc plan_region {name type boxes insts} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  set box_area 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    set box_area [expr {$box_area + ($x2 - $x1) * ($y2 - $y1)}]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  set area 0.0
  foreach inst $insts {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed]} {
      continue
    }
    $group addInst $inst
    incr count
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts [format "regions: %s, %d cells, %.0f um2 in %.0f um2 (%.0f%%)" $name $count $area $box_area [expr {100 * $area / $box_area}]]
}

# Table forwarding. The PSN writes, their compare and mux stand beside the
# PSN macro, toward its pins. Each lane's compare, pick and forwarding mux
# with its stage registers go in the channels of its head and tail macros,
# which lose their blockages, and in a strip of its own just east of the
# cluster. Each box is sized for its cells at region_density.
if {"tables" in $plan_regions} {
  lassign [macro_named {^u_table\.u_psn\.u_macro$}] psn_left psn_bottom psn_right psn_top
  set flops [insts_matching {^u_table\.(g_lane\[.\]\.(s3_half|s4_half|s3_psn_we|s3_failover_we|s4_psn_we|s4_failover_we)|hold_|held_)}]
  set members [own_cells [concat $flops [fanin_cells [concat $flops [insts_matching {^u_table\.u_psn\.u_macro$}]]]]]
  set left [expr {$psn_right + $macro_halo_x}]
  set right [expr {$left + [cell_area $members] / $region_density / ($psn_top - $psn_bottom)}]
  plan_region table_psn $plan_region_type [list [list $left $psn_bottom $right $psn_top]] $members

  set cluster_right 0
  set channels {}
  foreach lane {0 1} {
    foreach kind {head tail} {
      set table_box($lane,$kind) [macro_named "^u_table\\.g_lane\\\[$lane\\\]\\.u_$kind\\.u_macro\$"]
      lassign $table_box($lane,$kind) x1 table_bottom x2 table_top
      set cluster_right [expr {max($cluster_right, $x2 + $table_channel)}]
      lappend channels [list $x2 $table_bottom [expr {$x2 + $table_channel}] $table_top]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach channel $channels {
      lassign $channel x1 y1
      if {[$box xMin] == round($x1 * $dbu) && [$box yMin] == round($y1 * $dbu)} {
        odb::dbBlockage_destroy $blockage
        break
      }
    }
  }
  set strip_left [expr {$cluster_right + $macro_halo_x}]
  foreach lane {0 1} {
    set flops [insts_matching "^u_table\\.g_lane\\\[$lane\\\]\\.(s2_|s3_(head|tail|rsp|flow|valid|port|head_we|tail_we)|s4_(head|tail))"]
    set ends [concat $flops [insts_matching "^u_table\\.g_lane\\\[$lane\\\]\\.u_(head|tail)\\.u_macro\$"]]
    set members [own_cells [concat $flops [fanin_cells $ends]]]
    set strip_right [expr {$strip_left + [cell_area $members] / $region_density / ($table_top - $table_bottom)}]
    set boxes [list [list $strip_left $table_bottom $strip_right $table_top]]
    foreach kind {head tail} {
      lassign $table_box($lane,$kind) x1 y1 x2 y2
      lappend boxes [list $x2 $y1 [expr {$x2 + $table_channel}] $y2]
    }
    plan_region table_lane$lane $plan_region_type $boxes $members
    set strip_left $strip_right
  }
}

# Crossbar bank ports: arbiter and both write buffers of each bank, in the
# band at the mouth of the bank's channel
if {"banks" in $plan_regions} {
  set cone_count [dict create]
  for {set bank 0} {$bank < 8} {incr bank} {
    lassign [macro_named "^u_xbar\\.g_kind\\\[0\\\]\\.g_bank\\\[$bank\\\]\\..*u_macro\$"] desc_left desc_bottom desc_right desc_top
    lassign [macro_named "^u_xbar\\.g_kind\\\[1\\\]\\.g_bank\\\[$bank\\\]\\..*u_macro\$"] link_left
    set centre [expr {($desc_right + $link_left) / 2}]
    if {$desc_bottom < $core_margin + 1.0} {
      set bottom [expr {$desc_top + $macro_halo_y}]
      set top [expr {$desc_top + $bank_port_depth}]
    } else {
      set bottom [expr {$desc_bottom - $bank_port_depth}]
      set top [expr {$desc_bottom - $macro_halo_y}]
    }
    set box($bank) [list [expr {$centre - $bank_port_width / 2}] $bottom [expr {$centre + $bank_port_width / 2}] $top]
    set members($bank) [insts_matching "^u_xbar\\.g_kind\\\[.\\\]\\.g_bank\\\[$bank\\\]\\."]
    set ends {}
    foreach inst $members($bank) {
      if {[is_cone_end $inst]} {
        lappend ends $inst
      }
    }
    set cone($bank) [fanin_cells $ends]
    foreach inst $cone($bank) {
      dict incr cone_count [$inst getName]
    }
  }
  # Logic that feeds more than one bank, such as the requesters' muxes,
  # stays free.
  for {set bank 0} {$bank < 8} {incr bank} {
    set own {}
    foreach inst $cone($bank) {
      if {[dict get $cone_count [$inst getName]] == 1} {
        lappend own $inst
      }
    }
    plan_region bank$bank $plan_region_type [list $box($bank)] [concat $members($bank) $own]
  }
}

# Retransmit walks: the slot state, the pick that reads the free walker's
# bank hint, and the request registers, between the table cluster and the
# PSN macro
if {"retx" in $plan_regions} {
  lassign [macro_named {^u_table\.u_psn\.u_macro$}] psn_left psn_bottom psn_right psn_top
  set flops [insts_matching {^u_retx\.(state|slot_|req_|op_|id_|turn|read_)}]
  set members [own_cells [concat $flops [fanin_cells $flops]]]
  set right [expr {$psn_left - $macro_halo_x}]
  set left [expr {$right - [cell_area $members] / $region_density / ($psn_top - $psn_bottom)}]
  set box [list $left $psn_bottom $right $psn_top]
  plan_region retx_walk $plan_region_type [list $box] $members
}

# Free walks: the walk registers and the bank hint that the retransmit pick
# reads, in the south of the west column below the retransmit walks
if {"free" in $plan_regions} {
  set flops [insts_matching {^u_free\.(walk_|back_|turn|req_|read_)}]
  set members [own_cells [concat $flops [fanin_cells $flops]]]
  set west_column_right 1e9
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set west_column_right [expr {min($west_column_right, [lindex [um_box $inst] 0])}]
    }
  }
  set left $core_margin
  set right [expr {$west_column_right - $macro_halo_x}]
  set bottom $core_margin
  set top [expr {$bottom + [cell_area $members] / $region_density / ($right - $left)}]
  plan_region free_walk $plan_region_type [list [list $left $bottom $right $top]] $members
}

global_placement -timing_driven -density $placement_density
write_db $flow_dir/3_global.odb
