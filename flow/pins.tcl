# Pin edges by prefix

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

set_io_pin_constraint -region left:* -pin_names [ports_matching $west_pins]
set_io_pin_constraint -region right:* -pin_names [ports_matching $east_pins]
set_io_pin_constraint -region top:* -pin_names [ports_matching $north_pins]
set_io_pin_constraint -region bottom:* -pin_names [ports_matching $south_pins]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
