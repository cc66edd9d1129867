# Pins at fixed points: every pin on a track computed from its group's
# stretch, its place in the group's order and its layer's track grid (see
# Pins in flow/settings.tcl). The pin placer chooses nothing, so the points
# depend on the floorplan's outline, macros and tracks alone, never on
# placement or its seed.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]

proc signal_ports {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

proc ports_matching {patterns} {
  set names {}
  foreach name [signal_ports] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Ports of one entry of a group's order: the single port of that name, or
# the bits of the bus of that name, lowest first
proc entry_ports {entry} {
  set block [ord::get_db_block]
  if {[$block findBTerm $entry] ne "NULL"} {
    return [list single [list $entry]]
  }
  set bits {}
  foreach name [signal_ports] {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index] && $base eq $entry} {
      lappend bits [list $index $name]
    }
  }
  if {![llength $bits]} {
    error "pins: no port or bus is called $entry"
  }
  return [list bus [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]]
}

# Track grid of a layer across an edge, in database units: origin and step
# of the tracks that a pin on that edge stands on
proc track_grid {layer_name edge} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "pins: $layer_name has no tracks"
  }
  if {$edge in {west east}} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  return [list $origin $step]
}

# Size of a pin: the layer's width across the edge, and along the pin the
# length that gives the layer's minimum area, rounded up to an even count of
# manufacturing grid steps so that its centre is on the grid (0.084 um on M4
# and M5, 0.070 um on M6)
proc pin_size {layer_name edge} {
  set tech [ord::get_db_tech]
  set layer [$tech findLayer $layer_name]
  set dbu [[ord::get_db_block] getDefUnits]
  set grid [$tech getManufacturingGrid]
  set width [$layer getWidth]
  # getArea gives database units squared
  set length [expr {int(ceil(round(double([$layer getArea]) / $width * 1000.0) / 1000.0))}]
  set length [expr {int(ceil(double($length) / (2 * $grid))) * 2 * $grid}]
  set length [expr {max($length, $width)}]
  if {$edge in {west east}} {
    return [list $length $width]
  }
  return [list $width $length]
}

# Tracks taken on each edge and layer, in database units
set taken {}

proc place_on_track {name edge layer_name track} {
  global block dbu die taken
  lassign [pin_size $layer_name $edge] width height
  set position [expr {double($track) / $dbu}]
  set location [dict get [list \
    west [list 0 $position] east [list [expr {double([$die xMax]) / $dbu}] $position] \
    south [list $position 0] north [list $position [expr {double([$die yMax]) / $dbu}]]] $edge]
  place_pin -pin_name $name -layer $layer_name -location $location \
    -pin_size [list [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]] -force_to_die_boundary
  dict lappend taken $edge,$layer_name $track
}

# The track of a layer nearest a point along an edge (in um), moved on, away
# from the stretch's begin, while it or a track beside it is taken
proc free_track {edge layer_name point} {
  global dbu taken
  lassign [track_grid $layer_name $edge] origin step
  set target [expr {round($point * $dbu)}]
  set track [expr {$origin + round(double($target - $origin) / $step) * $step}]
  set key $edge,$layer_name
  while {[dict exists $taken $key]} {
    set clear 1
    foreach used [dict get $taken $key] {
      if {abs($used - $track) < 2 * $step} {
        set clear 0
      }
    }
    if {$clear} {
      break
    }
    incr track $step
  }
  return $track
}

# Clock points, first, so that no other pin takes their tracks
lassign [lindex $channels $core_clock_bank] channel_left channel_bottom channel_right
foreach {port point} [list \
    $core_clock_port [expr {($channel_left + $channel_right) / 2}] \
    $fabric_clock_port [expr {($core_left + $row_left) / 2}]] {
  set track [free_track south $pin_layer_vertical $point]
  place_on_track $port south $pin_layer_vertical $track
  puts [format "pins: %s at x %.3f um" $port [expr {double($track) / $dbu}]]
}

# Stretches, each with the entries of its groups in order
set edge_layers [list west $pin_layers_horizontal east $pin_layers_horizontal \
  north [list $pin_layer_vertical] south [list $pin_layer_vertical]]
set stretches {}
set grouped [list $core_clock_port $fabric_clock_port]
foreach {group edge begin end patterns} $pin_groups {
  if {![dict exists $pin_order $group]} {
    error "pins: group $group has no order"
  }
  set members [lsort [ports_matching $patterns]]
  set listed {}
  foreach {entry layer_name} [dict get $pin_order $group] {
    if {$layer_name ni [dict get $edge_layers $edge]} {
      error "pins: $entry of group $group is on $layer_name, not a layer of the $edge edge"
    }
    lassign [entry_ports $entry] kind names
    lappend listed {*}$names
    dict lappend stretches [list $edge $begin $end] [list $kind $names $layer_name]
  }
  if {[lsort $listed] ne $members} {
    error "pins: the order of group $group lists [lsort $listed], but its ports are $members"
  }
  foreach name $listed {
    if {$name in $grouped} {
      error "pins: $name is in two groups"
    }
    lappend grouped $name
  }
}
foreach name [signal_ports] {
  if {$name ni $grouped} {
    error "pins: $name belongs to no group"
  }
}

# Pins of each stretch: the first half of its buses (rounded up), its single
# pins, then the other buses, spread evenly
set placed 0
dict for {stretch entries} $stretches {
  lassign $stretch edge begin end
  set bus_list {}
  set singles {}
  foreach entry $entries {
    lassign $entry kind names layer_name
    set pins [lmap name $names {list $name $layer_name}]
    if {$kind eq "bus"} {
      lappend bus_list $pins
    } else {
      lappend singles {*}$pins
    }
  }
  set middle [expr {([llength $bus_list] + 1) / 2}]
  set ordered [concat {*}[lrange $bus_list 0 [expr {$middle - 1}]] $singles {*}[lrange $bus_list $middle end]]
  set pitch [expr {($end - $begin) / [llength $ordered]}]
  set index 0
  foreach pin $ordered {
    lassign $pin name layer_name
    set track [free_track $edge $layer_name [expr {$begin + ($index + 0.5) * $pitch}]]
    place_on_track $name $edge $layer_name $track
    incr index
  }
  lassign [lindex $ordered 0] first
  lassign [lindex $ordered end] last
  puts [format "pins: %d pins over %s %.1f to %.1f um, %.3f um apart, %s to %s" \
    [llength $ordered] $edge $begin $end $pitch $first $last]
  incr placed [llength $ordered]
}

# Every signal port has one pin
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    error "pins: [$bterm getName] has [llength $bpins] pins"
  }
}
puts "pins: [expr {$placed + 2}] pins at fixed points, none placed by the pin placer"
