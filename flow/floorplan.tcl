# Floorplan: outline, macros, taps, power grid and pins

source flow/load.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_verilog $netlist
link_design $top
read_sdc $sdc_file
source flow/rc.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Utilization of the fixed outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set netlist_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {100 * $netlist_utilization}]]
if {$netlist_utilization > $max_utilization} {
  error [format "floorplan: the netlist fills %.1f%% of the core, above %.0f%%" \
    [expr {100 * $netlist_utilization}] [expr {100 * $max_utilization}]]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# Routing tracks, from the kit's file less the dropped layers
set track_handle [open $platform_dir/openRoad/make_tracks.tcl r]
foreach line [split [read $track_handle] "\n"] {
  if {[regexp {^make_tracks (M[1-7])\M} $line]} {
    eval $line
  }
}
close $track_handle
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Macros, found by master and name
proc macros_of {master_name {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  set by_name {}
  foreach inst $found {
    dict set by_name [$inst getName] $inst
  }
  return [lmap name [lsort -dictionary [dict keys $by_name]] {dict get $by_name $name}]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set descs [macros_of fakeram_256x64]
set links [macros_of fakeram7_256x32]
set heads [macros_of fakeregfile_128x64 $head_pattern]
set tails [macros_of fakeregfile_128x64 $tail_pattern]
set psns [macros_of fakeregfile_128x64 $psn_pattern]
if {[llength $descs] != [llength $links] || [llength $heads] != 2 || [llength $tails] != 2 || [llength $psns] != 1} {
  error "floorplan: expected equal descriptor and link banks, two head, two tail and one PSN table; found\
    [llength $descs], [llength $links], [llength $heads], [llength $tails], [llength $psns]"
}

# Pin columns between the M5 tracks
# Every macro has its signal pins in one column of short M4 shapes along one
# edge, 24 nm from its M4 supply stripes. Each macro is moved east, by less
# than one M5 pitch, until its pin column lies midway between two tracks,
# and the macros after it follow. The router then reaches each pin from the
# outer track, because a V4 cut on a track through the pin's centre puts its
# M4 enclosure too close to the supply stripe.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step

proc pin_column {master} {
  # Centre of the signal pin column, from the master's west edge
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        return [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  error "floorplan: [$master getName] has no signal pin"
}

proc between_tracks {inst x orient} {
  # The least x at or east of x (in um) that puts the pin column between tracks
  global m5_origin m5_step
  set dbu [[ord::get_db_block] getDefUnits]
  set master [$inst getMaster]
  set column [pin_column $master]
  if {$orient in {MY R180}} {
    set column [expr {[$master getWidth] - $column}]
  }
  set left [expr {round($x * $dbu)}]
  set centre [expr {$left + $column}]
  set shift [expr {(($m5_origin + $m5_step / 2 - $centre) % $m5_step + $m5_step) % $m5_step}]
  return [expr {double($left + $shift) / $dbu}]
}

# Bank rows
# The descriptor macro's pins are on its west edge, so it is mirrored to put
# them on the east, facing its link macro. The north row is also flipped
# top to bottom, so that the address and control pins of every bank are at
# the end next to the band. Both rows take the same columns.
lassign [size_of [lindex $descs 0]] desc_width macro_height
lassign [size_of [lindex $links 0]] link_width
set bank_width [expr {$desc_width + $bank_channel + $link_width}]
set bank_count [llength $descs]
set south_count [expr {($bank_count + 1) / 2}]
set row_width [expr {$south_count * $bank_width}]
set core_left $core_margin
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]
set row_left [expr {$core_left + round(($core_width - $row_width) / 2 / $site_width) * $site_width}]
set channels {}

set desc_columns {}
set link_columns {}
set cursor $row_left
for {set column 0} {$column < $south_count} {incr column} {
  set desc_x [between_tracks [lindex $descs $column] $cursor MY]
  set link_x [between_tracks [lindex $links $column] [expr {$desc_x + $desc_width + $bank_channel}] R0]
  lappend desc_columns $desc_x
  lappend link_columns $link_x
  set cursor [expr {$link_x + $link_width}]
}

for {set bank 0} {$bank < $bank_count} {incr bank} {
  set desc [lindex $descs $bank]
  set link [lindex $links $bank]
  if {$bank < $south_count} {
    set column $bank
    set y [expr {ceil($core_bottom / $macro_pitch_y) * $macro_pitch_y}]
    set desc_orient MY
    set link_orient R0
  } else {
    set column [expr {$bank - $south_count}]
    set y [expr {floor(($core_top - $macro_height) / $macro_pitch_y) * $macro_pitch_y}]
    set desc_orient R180
    set link_orient MX
  }
  set desc_x [lindex $desc_columns $column]
  set link_x [lindex $link_columns $column]
  place_macro -macro_name [$desc getName] -location [list $desc_x $y] -orientation $desc_orient
  place_macro -macro_name [$link getName] -location [list $link_x $y] -orientation $link_orient
  lappend channels [list [expr {$desc_x + $desc_width}] $y $link_x [expr {$y + $macro_height}]]
}

# Tables in the band
# Every table macro is mirrored, pins east, with a pin channel of its own on
# that side. No pins face west, because the router lays the M4 patch of a
# pin's via toward the east, which on a west-edge pin lies inside the macro,
# 24 nm from its M4 supply stripe.
lassign [size_of [lindex $psns 0]] table_width table_height
set band_bottom [expr {$core_bottom + $macro_height}]
set band_top [expr {$core_top - $macro_height}]
set table_y [expr {round((($band_bottom + $band_top) / 2 - $table_height / 2) / $macro_pitch_y) * $macro_pitch_y}]
set cursor $row_left
foreach table [concat $heads $tails] {
  set x [between_tracks $table $cursor MY]
  place_macro -macro_name [$table getName] -location [list $x $table_y] -orientation MY
  set channel_left [expr {$x + $table_width}]
  set cursor [expr {$channel_left + $table_channel}]
  lappend channels [list $channel_left $table_y $cursor [expr {$table_y + $table_height}]]
}
# The PSN macro is mirrored so that its dense pins face the east column
# rather than the band. It stands at the east end of the bank rows, moved
# west onto a track.
set psn [lindex $psns 0]
set psn_x [between_tracks $psn [expr {[lindex $link_columns end] + $link_width - $table_width - 0.048}] MY]
place_macro -macro_name [$psn getName] -location [list $psn_x $table_y] -orientation MY

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Taps, with rows cut back around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Channels between facing macros are kept for their pins' wires: the placer
# leaves them empty, and only repair buffers may go there.
foreach channel $channels {
  lassign $channel x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}

# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core_grid -voltage_domains CORE -pins M7
add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core_grid -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
# The M7 straps run to the north and south edges of the die, where the top
# level joins them on its own M7.
add_pdn_stripe -grid core_grid -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset \
  -extend_to_boundary
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# The default cuts between M6 and M7 stand closer than the V6 spacing rule.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.34 0.08}

define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid macro_grid -layer M5 -width $m5_width -spacing $m5_spacing -pitch $macro_m5_pitch -offset $macro_m5_offset
add_pdn_connect -grid macro_grid -layers {M4 M5}
add_pdn_connect -grid macro_grid -layers {M5 M6}
pdngen

# Pins, each interface on its edge
source flow/pins.tcl

write_db $flow_dir/1_floorplan.odb
