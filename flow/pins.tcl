# Pins by group, stretch of edge and layer, and the clock pins at fixed points

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Bits of each bus, lowest first
proc buses_of {names} {
  set buses {}
  foreach name $names {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
      dict lappend buses $base [list $index $name]
    }
  }
  set ordered {}
  dict for {base bits} $buses {
    if {[llength $bits] > 1} {
      lappend ordered [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
    }
  }
  return $ordered
}

proc on_m5_track {x} {
  global m5_origin m5_step
  set dbu [[ord::get_db_block] getDefUnits]
  set offset [expr {round($x * $dbu) - $m5_origin}]
  return [expr {double($m5_origin + round(double($offset) / $m5_step) * $m5_step) / $dbu}]
}

# Clock points
lassign [lindex $channels $core_clock_bank] channel_left channel_bottom channel_right
set core_clock_x [on_m5_track [expr {($channel_left + $channel_right) / 2}]]
set fabric_clock_x [on_m5_track [expr {($core_left + $row_left) / 2}]]
place_pin -pin_name $core_clock_port -layer $pin_layer_vertical -location [list $core_clock_x 0] -force_to_die_boundary
place_pin -pin_name $fabric_clock_port -layer $pin_layer_vertical -location [list $fabric_clock_x 0] -force_to_die_boundary
puts [format "pins: %s at x %.3f um, %s at x %.3f um" $core_clock_port $core_clock_x $fabric_clock_port $fabric_clock_x]

# Groups
set edge_names {west left east right north top south bottom}
foreach {group edge begin end patterns} $pin_groups {
  set names [ports_matching $patterns]
  if {![llength $names]} {
    error "pins: no port of group $group matches $patterns"
  }
  set_io_pin_constraint -region [dict get $edge_names $edge]:$begin-$end -pin_names $names
  foreach bus [buses_of $names] {
    set_io_pin_constraint -group -order -pin_names $bus
  }
}

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layer_vertical
