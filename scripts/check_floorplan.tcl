# Placed design against the floorplan and scan targets

source flow/settings.tcl
if {[info exists ::env(FLOORPLAN_DEF)]} {
  set def_file $::env(FLOORPLAN_DEF)
} else {
  set def_file $flow_dir/rbm_placed.def
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures {}
set notes {}

proc fail {text} {
  lappend ::failures $text
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

if {$max_routing_layer ne "M7"} {
  fail "settings: top routing layer is $max_routing_layer, not M7"
}

# Outline and utilization
# The die and core must be the outline frozen with the RTL.
set die [$block getDieArea]
set core [$block getCoreArea]
set die_size [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set core_size [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
foreach {name found expected} [list die $die_size [list 0 0 $die_width $die_height] \
    core $core_size [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]] {
  foreach value $found limit $expected {
    if {![near $value $limit 0.0005]} {
      fail [format "outline: the %s is (%.3f %.3f) (%.3f %.3f) um, not (%.3f %.3f) (%.3f %.3f)" $name {*}$found {*}$expected]
      break
    }
  }
}
if {![near [expr {double([$die dx]) / [$die dy]}] 1.5 0.015]} {
  fail [format "outline: %.2f x %.2f um is not 3:2" [um [$die dx]] [um [$die dy]]]
}
lappend notes [format "die %.3f x %.3f um, core %.3f x %.3f um" [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set placed_utilization [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
lappend notes [format "utilization %.1f%% (cells %.0f, taps %.0f, macros %.0f um2 over a core of %.0f um2)" \
  [expr {100 * $placed_utilization}] $cell_area $tap_area $macro_area $core_area]
# Scan flops, port buffers, taps and repair add to the netlist's share of
# the core, which was 55% at freeze.
if {$placed_utilization > $max_utilization} {
  fail [format "utilization: %.1f%% is above %.0f%%" [expr {100 * $placed_utilization}] [expr {100 * $max_utilization}]]
}

# Macros: rows, facing pairs and tables
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set core_middle [expr {($core_left + $core_right) / 2}]
set south {}
set north {}
set tables {}
foreach macro $macros {
  set box [$macro getBBox]
  set entry [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $macro]
  set master_name [[$macro getMaster] getName]
  if {$master_name eq "fakeregfile_128x64"} {
    lappend tables $entry
  } elseif {[near [lindex $entry 1] $core_bottom 0.1]} {
    lappend south $entry
  } elseif {[near [lindex $entry 3] $core_top 0.1]} {
    lappend north $entry
  } else {
    fail "macros: [$macro getName] is in neither bank row"
  }
}

foreach row_name {south north} {
  set row [lsort -real -index 0 [set $row_name]]
  if {[llength $row] % 2} {
    fail "macros: the $row_name row has an odd count of macros"
    continue
  }
  set row_left [lindex $row 0 0]
  set row_right [lindex $row end 2]
  if {![near [expr {$row_left - $core_left}] [expr {$core_right - $row_right}] 0.2]} {
    fail [format "macros: the %s row is not centred (%.2f and %.2f um to the core edges)" \
      $row_name [expr {$row_left - $core_left}] [expr {$core_right - $row_right}]]
  }
  if {$row_name eq "south"} {
    set desc_orient MY
    set link_orient R0
  } else {
    set desc_orient R180
    set link_orient MX
  }
  for {set index 0} {$index < [llength $row]} {incr index 2} {
    lassign [lindex $row $index] desc_left desc_bottom desc_right desc_top desc
    lassign [lindex $row [expr {$index + 1}]] link_left link_bottom link_right link_top link
    if {[[$desc getMaster] getName] ne "fakeram_256x64" || [[$link getMaster] getName] ne "fakeram7_256x32"} {
      fail "macros: [$desc getName] and [$link getName] are not a descriptor and link pair"
      continue
    }
    if {[$desc getOrient] ne $desc_orient || [$link getOrient] ne $link_orient} {
      fail "macros: [$desc getName] is [$desc getOrient] and [$link getName] is [$link getOrient],\
        not $desc_orient and $link_orient"
    }
    set channel [expr {$link_left - $desc_right}]
    if {![near $channel $bank_channel 0.5]} {
      fail [format "macros: the pin channel of %s is %.2f um, not %.1f" [$desc getName] $channel $bank_channel]
    }
    if {$index + 2 < [llength $row] && ![near [lindex $row [expr {$index + 2}] 0] $link_right 0.01]} {
      fail "macros: [$link getName] does not abut the next bank"
    }
  }
}

# Every table macro has its pins east (MY), with a pin channel in front of
# them that no other macro narrows.
foreach entry $tables {
  lassign $entry left bottom right top macro
  if {[$macro getOrient] ne "MY"} {
    fail "macros: table [$macro getName] is [$macro getOrient], not MY with its pins east"
  }
  foreach other $macros {
    set box [$other getBBox]
    if {$other ne $macro && [um [$box xMin]] >= $right - 0.001 && [um [$box xMin]] < $right + $table_channel - 0.001
        && [um [$box yMin]] < $top && [um [$box yMax]] > $bottom} {
      fail [format "macros: %s stands %.2f um in front of the pins of %s" [$other getName] \
        [expr {[um [$box xMin]] - $right}] [$macro getName]]
    }
  }
}

foreach entry $tables {
  lassign $entry left bottom right top macro
  set name [$macro getName]
  if {$bottom < $core_bottom + 42.0 || $top > $core_top - 42.0} {
    fail "macros: table $name is not in the central band"
  }
  if {[string match $psn_pattern $name]} {
    if {$left < $core_middle || [$macro getOrient] ne "MY"} {
      fail "macros: the PSN table $name is not at the east end of the band, pins east"
    }
  } elseif {$right > $core_middle} {
    fail "macros: table $name is not at the west end of the band"
  }
}

# Pin columns between the M5 tracks
# The centre of each macro's signal pin column lies midway between two M5
# tracks.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
if {$m5_grid eq "NULL"} {
  fail "macros: the design has no M5 tracks"
} else {
  lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step
  foreach macro $macros {
    set master [$macro getMaster]
    set column {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && $column eq {}} {
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set column [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
    if {[$macro getOrient] in {MY R180}} {
      set column [expr {[$master getWidth] - $column}]
    }
    set centre [expr {[[$macro getBBox] xMin] + $column}]
    set offset [expr {(($centre - $m5_origin) % $m5_step + $m5_step) % $m5_step}]
    if {$offset != $m5_step / 2} {
      fail [format "macros: the pin column of %s is %d nm from an M5 track, not half a pitch" \
        [$macro getName] [expr {round(1000.0 * min($offset, $m5_step - $offset) / $dbu)}]]
    }
  }
}

# Keep-outs
# No cell in a macro's halo, and only repair buffers in the soft blockages of
# the pin channels.
set halos {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend halos [list [expr {[um [$box xMin]] - $macro_halo_x + 0.01}] [expr {[um [$box yMin]] - $macro_halo_y + 0.01}] \
    [expr {[um [$box xMax]] + $macro_halo_x - 0.01}] [expr {[um [$box yMax]] + $macro_halo_y - 0.01}]]
}
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend soft [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
if {[llength $soft] < [llength $macros] / 2} {
  fail "keep-outs: [llength $soft] soft blockages for [llength $macros] macros"
}

proc overlaps {box area} {
  lassign $box x1 y1 x2 y2
  lassign $area a1 b1 a2 b2
  return [expr {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2}]
}

set in_halo 0
set channel_area 0.0
set channel_logic 0.0
foreach area $soft {
  lassign $area x1 y1 x2 y2
  set channel_area [expr {$channel_area + ($x2 - $x1) * ($y2 - $y1)}]
}
foreach inst $cells {
  set box [$inst getBBox]
  set cell_box [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  foreach halo $halos {
    if {[overlaps $cell_box $halo]} {
      incr in_halo
    }
  }
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    foreach area $soft {
      if {[overlaps $cell_box $area]} {
        set channel_logic [expr {$channel_logic + [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
      }
    }
  }
}
if {$in_halo} {
  fail "keep-outs: $in_halo cells lie in macro halos"
}
# Legalization may push a few cells into a channel. More than a tenth of its
# area would crowd the wires to the macro pins.
set channel_fill [expr {$channel_area > 0 ? $channel_logic / $channel_area : 0}]
lappend notes [format "pin channels %.0f um2, %.1f%% filled with logic" $channel_area [expr {100 * $channel_fill}]]
if {$channel_fill > 0.10} {
  fail [format "keep-outs: logic fills %.1f%% of the pin channels" [expr {100 * $channel_fill}]]
}

# Pins
# Every signal pin lies on the edge and in the stretch of its group, on the
# layers of that edge, and every bus stands in bit order with no other pin of
# its layer between its ends.
set die_left [um [$die xMin]]
set die_right [um [$die xMax]]
set die_bottom [um [$die yMin]]
set die_top [um [$die yMax]]
set edge_layers [list west $pin_layers_horizontal east $pin_layers_horizontal \
  north [list $pin_layer_vertical] south [list $pin_layer_vertical]]
set clock_ports [list $core_clock_port $fabric_clock_port]
set placed_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set group ""
  if {$name in $clock_ports} {
    set group clock
    set side south
  } else {
    foreach {candidate edge begin end patterns} $pin_groups {
      foreach pattern $patterns {
        if {$group eq "" && [string match $pattern $name]} {
          set group $candidate
          set side $edge
          set stretch [list $begin $end]
        }
      }
    }
  }
  if {$group eq ""} {
    fail "pins: $name belongs to no group"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    fail "pins: $name has [llength $pins] pins, not one shape"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
  set found ""
  if {[near [um [$box xMin]] $die_left 0.01]} {
    set found west
  } elseif {[near [um [$box xMax]] $die_right 0.01]} {
    set found east
  } elseif {[near [um [$box yMax]] $die_top 0.01]} {
    set found north
  } elseif {[near [um [$box yMin]] $die_bottom 0.01]} {
    set found south
  }
  if {$found ne $side} {
    fail "pins: $name is on the [expr {$found eq {} ? {inside} : $found}] edge, not the $side"
    continue
  }
  if {[$layer getName] ni [dict get $edge_layers $side]} {
    fail "pins: $name is on [$layer getName], not [join [dict get $edge_layers $side] { or }]"
  }
  if {$side in {west east}} {
    set position [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  } else {
    set position [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  dict set placed_pins $name [list $side [$layer getName] $position]
  if {$group ne "clock"} {
    lassign $stretch begin end
    if {$position < $begin || $position > $end} {
      fail [format "pins: %s (%s) is at %.3f um on the %s edge, outside %.1f to %.1f" $name $group $position $side $begin $end]
    }
  }
}

set buses {}
dict for {name place} $placed_pins {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
    dict lappend buses $base [list $index $name]
  }
}
dict for {base bits} $buses {
  if {[llength $bits] < 2} {
    continue
  }
  set bits [lsort -integer -index 0 $bits]
  set places [lmap bit $bits {dict get $placed_pins [lindex $bit 1]}]
  set sides [lsort -unique [lmap place $places {lrange $place 0 1}]]
  if {[llength $sides] != 1} {
    fail "pins: bus $base lies on [join $sides {, }]"
    continue
  }
  lassign [lindex $sides 0] side layer
  set positions [lmap place $places {lindex $place 2}]
  set rising 1
  set falling 1
  for {set index 1} {$index < [llength $positions]} {incr index} {
    set step [expr {[lindex $positions $index] - [lindex $positions [expr {$index - 1}]]}]
    if {$step <= 0} {
      set rising 0
    }
    if {$step >= 0} {
      set falling 0
    }
  }
  if {!$rising && !$falling} {
    fail "pins: bus $base is not in bit order along the $side edge"
  }
  set low [tcl::mathfunc::min {*}$positions]
  set high [tcl::mathfunc::max {*}$positions]
  dict for {name place} $placed_pins {
    lassign $place other_side other_layer position
    if {![string match "$base\\\[*" $name] && $other_side eq $side && $other_layer eq $layer
        && $position > $low && $position < $high} {
      fail "pins: $name stands between the bits of bus $base"
    }
  }
}

# Clock points: core_clk in the middle of the channel of its bank, whose
# descriptor macro is the bank's place from the west in the south row, and
# fabric_clk under the west column.
set south_row [lsort -real -index 0 $south]
set desc_entry [lindex $south_row [expr {2 * $core_clock_bank}]]
set link_entry [lindex $south_row [expr {2 * $core_clock_bank + 1}]]
set channel_left [lindex $desc_entry 2]
set channel_right [lindex $link_entry 0]
set west_column_right [lindex $south_row 0 0]
foreach {port left right what} [list $core_clock_port $channel_left $channel_right "the channel of bank $core_clock_bank" \
    $fabric_clock_port $core_left $west_column_right "the west column"] {
  if {![dict exists $placed_pins $port]} {
    continue
  }
  set position [lindex [dict get $placed_pins $port] 2]
  set middle [expr {($left + $right) / 2}]
  if {![near $position $middle 0.1]} {
    fail [format "pins: %s is at x %.3f um, not under the middle of %s (%.3f um)" $port $position $what $middle]
  }
  lappend notes [format "%s at x %.3f um, under %s (%.3f to %.3f um)" $port $position $what $left $right]
}

# Pin table
# Every signal pin stands as the committed pin table has it (make pin-table
# writes the table from the floorplan database): on the same edge and layer,
# with the same centre and size to the database unit. A pin of the table that
# the design lacks and a pin of the design that the table lacks both fail.
# PIN_TABLE names another table.
set pin_table flow/pin_table.tsv
if {[info exists ::env(PIN_TABLE)] && $::env(PIN_TABLE) ne ""} {
  set pin_table $::env(PIN_TABLE)
}
set table_pins {}
if {![file readable $pin_table]} {
  fail "pin table: $pin_table cannot be read"
} else {
  set handle [open $pin_table r]
  set line_number 0
  foreach line [split [read $handle] "\n"] {
    incr line_number
    if {$line eq "" || [string index $line 0] eq "#" || [string match "pin\t*" $line]} {
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 7} {
      fail "pin table: line $line_number of $pin_table has [llength $fields] fields, not 7"
      continue
    }
    set name [lindex $fields 0]
    if {[dict exists $table_pins $name]} {
      fail "pin table: $name stands twice in $pin_table"
    }
    dict set table_pins $name [lrange $fields 1 end]
  }
  close $handle
  if {![dict size $table_pins]} {
    fail "pin table: $pin_table lists no pin"
  }
}
proc pin_row {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set edge inside
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  }
  return [list $edge [[$box getTechLayer] getName] \
    [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]] \
    [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]] \
    [format %.3f [um [expr {[$box xMax] - [$box xMin]}]]] [format %.3f [um [expr {[$box yMax] - [$box yMin]}]]]]
}
set pins_matched 0
set design_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  dict set design_pins $name 1
  if {![llength [$bterm getBPins]]} {
    if {[dict exists $table_pins $name]} {
      fail "pin table: missing pin $name has no shape in the design"
    }
    continue
  }
  if {![dict exists $table_pins $name]} {
    if {[dict size $table_pins]} {
      fail "pin table: extra pin $name ([join [pin_row $bterm] { }]) is not in $pin_table"
    }
    continue
  }
  set found [pin_row $bterm]
  set expected [dict get $table_pins $name]
  set same 1
  foreach value $found limit $expected {
    if {[string is double -strict $value] && [string is double -strict $limit] ? ![near $value $limit 0.0005] : $value ne $limit} {
      set same 0
    }
  }
  if {$same} {
    incr pins_matched
  } else {
    lassign $expected edge layer x y width height
    lassign $found found_edge found_layer found_x found_y found_width found_height
    fail [format "pin table: %s moved: %s %s at (%s %s) size %s x %s in %s, %s %s at (%s %s) size %s x %s in the design" \
      $name $edge $layer $x $y $width $height $pin_table $found_edge $found_layer $found_x $found_y $found_width $found_height]
  }
}
dict for {name row} $table_pins {
  if {![dict exists $design_pins $name]} {
    fail "pin table: missing pin $name ([join $row { }] in $pin_table) is not in the design"
  }
}
lappend notes "pin table: $pins_matched of [dict size $design_pins] signal pins as in $pin_table ([dict size $table_pins] rows)"

# Routing layers
# Signal pins and supply wires stay on M1 to M7, and the supply pins are the
# M7 straps.
set tech [ord::get_db_tech]
set top_level [[$tech findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        fail "layers: pin [$bterm getName] is on [$layer getName]"
      }
      if {[$bterm getSigType] in {POWER GROUND} && [$layer getName] ne "M7"} {
        fail "layers: supply pin [$bterm getName] is on [$layer getName], not M7"
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        fail "layers: [$net getName] has a wire on [$layer getName]"
      }
    }
  }
}

# Scan chains
proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# The port or flop behind buffers and inverters
proc source_of {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [string match *dbBTerm $driver]} {
      return $driver
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return $driver
    }
  }
}

# Ports, flops and macros within a few gates of a pin, buffers and inverters
# not counted
proc cone_of {iterm direction depth} {
  set found {}
  set frontier [list [list [$iterm getNet] 0]]
  while {[llength $frontier]} {
    set frontier [lassign $frontier item]
    lassign $item net level
    if {$net eq "NULL" || $level >= $depth} {
      continue
    }
    if {$direction eq "back"} {
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        continue
      }
      if {[string match *dbBTerm $driver]} {
        lappend found $driver
        continue
      }
      set ends [list $driver]
    } else {
      set ends {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend ends $load
        }
      }
    }
    foreach end $ends {
      set inst [$end getInst]
      if {[is_scan_flop $inst] || [[$inst getMaster] isBlock]} {
        lappend found $inst
        continue
      }
      foreach next [$inst getITerms] {
        if {($direction eq "back" && [$next isInputSignal]) || ($direction ne "back" && [$next isOutputSignal])} {
          lappend frontier [list [$next getNet] [expr {$level + ([is_repeater $inst] ? 0 : 1)}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc domain_of {flop} {
  set source [source_of [[$flop findITerm CLK] getNet]]
  if {$source eq "NULL" || ![string match *dbBTerm $source]} {
    return ""
  }
  return [$source getName]
}

set scan_flops {}
foreach inst $cells {
  if {[is_scan_flop $inst]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[string match DFF* [[$inst getMaster] getName]] && ![string match $spare_pattern [$inst getName]]} {
    fail "scan: [$inst getName] is not a scan flop"
  }
}

set chain_count [expr {$core_chains + 1}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set expected [expr {$chain < $core_chains ? $core_clock_port : $fabric_clock_port}]
  set output [$block findBTerm "scan_out\[$chain\]"]
  set source [source_of [$output getNet]]
  if {$source eq "NULL" || [string match *dbBTerm $source] || ![is_scan_flop [$source getInst]]} {
    fail "scan: scan_out\[$chain\] is not driven by a scan flop"
    continue
  }
  set flop [$source getInst]
  set last $flop
  set length 0
  while 1 {
    set name [$flop getName]
    if {[dict get $scan_flops $name]} {
      fail "scan: $name is in two chains"
      break
    }
    dict set scan_flops $name 1
    incr length
    set domain [domain_of $flop]
    if {$domain ne $expected} {
      fail "scan: chain $chain on $expected holds $name on [expr {$domain eq {} ? {no clock port} : $domain}]"
    }
    if {[source_of [[$flop findITerm SE] getNet]] ne [$block findBTerm $scan_enable_port]} {
      fail "scan: the scan enable of $name does not come from $scan_enable_port"
    }
    set scan_net [[$flop findITerm SI] getNet]
    if {$scan_net ne "NULL" && $scan_net eq [[$flop findITerm D] getNet]} {
      # A synchronizer's second stage shifts from its own D: the flop before
      # it is the first stage, whose QN reaches this flop alone.
      set previous NULL
      foreach candidate [cone_of [$flop findITerm D] back 3] {
        if {![string match *dbBTerm $candidate] && [is_scan_flop $candidate]
            && [cone_of [$candidate findITerm QN] forward 3] eq [list $flop]} {
          set previous [$candidate findITerm QN]
        }
      }
    } else {
      set previous [source_of $scan_net]
    }
    if {$previous eq "NULL"} {
      fail "scan: the scan input of $name is open"
      break
    }
    if {[string match *dbBTerm $previous]} {
      if {[$previous getName] ne "scan_in\[$chain\]"} {
        fail "scan: chain $chain starts at [$previous getName]"
      }
      break
    }
    set flop [$previous getInst]
    if {![is_scan_flop $flop]} {
      fail "scan: the scan input of $name comes from [$flop getName]"
      break
    }
  }
  # The last flop must not be a synchronizer's first stage, whose D comes
  # from an asynchronous port or from a flop of the other clock.
  set data_source [source_of [[$last findITerm D] getNet]]
  if {$data_source ne "NULL"} {
    if {[string match *dbBTerm $data_source]} {
      foreach pattern $asynchronous_ports {
        if {[string match $pattern [$data_source getName]]} {
          fail "scan: chain $chain ends on the synchronizer stage [$last getName]"
        }
      }
    } elseif {[is_scan_flop [$data_source getInst]] && [domain_of [$data_source getInst]] ne $expected} {
      fail "scan: chain $chain ends on the synchronizer stage [$last getName]"
    }
  }
  lappend notes "chain $chain: $length flops on $expected"
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unchained} {
  fail "scan: $unchained scan flops are in no chain"
}

# The scan enable reaches its loads through a buffer tree. Setup repair may
# merge a few of its buffers, since scan_en is constant in func, so the bound
# on one net's loads is loose.
set largest 0
set frontier [list [[$block findBTerm $scan_enable_port] getNet]]
set enable_loads 0
while {[llength $frontier]} {
  set frontier [lassign $frontier net]
  set fanout 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend frontier [$output getNet]
        }
      }
    } else {
      incr enable_loads
    }
  }
  set largest [expr {max($largest, $fanout)}]
}
lappend notes "scan enable: $enable_loads loads, largest fanout $largest"
if {$largest > 100} {
  fail "scan: a net of the scan enable tree drives $largest pins"
}

# Spare cells
# Every group of the settings stands with its tie cell and the cells of the
# spare list. The tie cell drives every input of its group but the flop's
# clock, which must come from a clock port, and no other pin, and no spare
# output drives a load.
set expected_groups {}
foreach {unit pattern count} $spare_units {
  for {set index 0} {$index < $count} {incr index} {
    lappend expected_groups spare_${unit}_$index
  }
}
set expected_masters [lsort [concat $spare_tie_cell $spare_cells]]
set spare_groups {}
set spare_area 0.0
foreach inst $cells {
  set name [$inst getName]
  if {![string match $spare_pattern $name]} {
    continue
  }
  if {![regexp {^(.+_[0-9]+)_[a-z0-9]+_[0-9]+$} $name -> group]} {
    fail "spare: $name belongs to no group"
    continue
  }
  dict lappend spare_groups $group $inst
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
foreach group $expected_groups {
  if {![dict exists $spare_groups $group]} {
    fail "spare: group $group is missing"
  }
}
set spare_count 0
dict for {group members} $spare_groups {
  if {$group ni $expected_groups} {
    fail "spare: $group is not a group of the settings"
    continue
  }
  incr spare_count [llength $members]
  set masters [lsort [lmap inst $members {[$inst getMaster] getName}]]
  if {$masters ne $expected_masters} {
    fail "spare: $group holds [join $masters {, }], not [join $expected_masters {, }]"
  }
  set tie_net NULL
  foreach inst $members {
    if {[[$inst getMaster] getName] eq $spare_tie_cell} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set tie_net [$iterm getNet]
        }
      }
    }
  }
  if {$tie_net eq "NULL"} {
    fail "spare: $group has no tie net"
    continue
  }
  foreach iterm [$tie_net getITerms] {
    if {[$iterm getInst] ni $members} {
      fail "spare: the tie cell of $group drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength [$tie_net getBTerms]]} {
    fail "spare: the tie cell of $group drives a port"
  }
  foreach inst $members {
    if {[[$inst getMaster] getName] eq $spare_tie_cell} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set pin "[$inst getName]/[$mterm getName]"
      set net [$iterm getNet]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          fail "spare: $pin drives [$net getName]"
        }
      } elseif {[$mterm getSigType] eq "CLOCK"} {
        set source [source_of $net]
        if {$source eq "NULL" || ![string match *dbBTerm $source] || [$source getName] ni $clock_ports} {
          fail "spare: the clock of $pin comes from no clock port"
        }
      } elseif {$net ne $tie_net} {
        fail "spare: $pin is not on the tie cell of $group"
      }
    }
  }
}
lappend notes [format "spare cells: %d groups, %d cells, %.2f um2, counted in the utilization" \
  [dict size $spare_groups] $spare_count $spare_area]

foreach note $notes {
  puts "check_floorplan: $note"
}
foreach failure $failures {
  puts "check_floorplan: FAIL $failure"
}
if {[llength $failures]} {
  puts "check_floorplan: FAIL, [llength $failures] faults in $def_file"
  exit 1
}
puts "check_floorplan: PASS $def_file"
