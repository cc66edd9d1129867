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

# Pins spread over their stretches
# The placer packs a group into a few microns at one end of its stretch (the
# ACK pins into 2.2 um in run r13). The pins of the wide buses' stretches are
# spread evenly over them instead, in the order that the placer gave, so that
# the port buffers and registers in front of them are not crowded, and the
# top level can bring each bus in without a fan to one spot.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set stretches {}
foreach {group edge begin end patterns} $pin_groups {
  if {$group in $spread_groups} {
    dict lappend stretches [list $edge $begin $end] {*}[ports_matching $patterns]
  }
}
# Tracks that the clock pins hold on each edge and layer
set taken {}
foreach name [list $core_clock_port $fabric_clock_port] {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  dict lappend taken south,[[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2}]
}
set spread 0
dict for {stretch names} $stretches {
  lassign $stretch edge begin end
  set pins {}
  foreach name $names {
    set bpin [lindex [[$block findBTerm $name] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set centre [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    lappend pins [list $centre $name [$box getTechLayer] [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]
  }
  # Buses keep the placer's order, and the single pins of the stretch (the
  # valid and ready pins) go to its middle, between two buses, where they
  # are nearest the registers that they enable.
  set buses {}
  set singles {}
  foreach pin [lsort -integer -index 0 $pins] {
    set name [lindex $pin 1]
    if {[regexp {^(.*)\[[0-9]+\]$} $name -> base]} {
      dict lappend buses $base $pin
    } else {
      lappend singles $pin
    }
  }
  set groups [dict values $buses]
  set middle [expr {([llength $groups] + 1) / 2}]
  set ordered [concat {*}[lrange $groups 0 [expr {$middle - 1}]] $singles {*}[lrange $groups $middle end]]
  set pitch [expr {($end - $begin) / [llength $ordered]}]
  set index 0
  foreach pin $ordered {
    lassign $pin centre name layer width height
    set grid [$block findTrackGrid $layer]
    if {$edge in {west east}} {
      lassign [$grid getGridPatternY 0] origin count step
    } else {
      lassign [$grid getGridPatternX 0] origin count step
    }
    set target [expr {round(($begin + ($index + 0.5) * $pitch) * $dbu)}]
    set track [expr {$origin + round(double($target - $origin) / $step) * $step}]
    set key $edge,[$layer getName]
    while {[dict exists $taken $key] && [lsearch -exact -integer [lmap used [dict get $taken $key] {expr {abs($used - $track) < 2 * $step}}] 1] >= 0} {
      incr track [expr {2 * $step}]
    }
    dict lappend taken $key $track
    set track [expr {double($track) / $dbu}]
    set location [dict get [list \
      west [list 0 $track] east [list [expr {double([$die xMax]) / $dbu}] $track] \
      south [list $track 0] north [list $track [expr {double([$die yMax]) / $dbu}]]] $edge]
    place_pin -pin_name $name -layer [$layer getName] -location $location \
      -pin_size [list [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]] -force_to_die_boundary
    incr index
    incr spread
  }
}
puts "pins: $spread pins spread over [dict size $stretches] stretches"
