# Picture of a placed or routed DEF: cells and macros without taps, the
# signal wires of the layers in PICTURE_LAYERS and the nets in PICTURE_NETS

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set options {}
lappend options -display_option {Layers/* false}
lappend options -display_option {Nets/* false}
lappend options -display_option {Instances/Physical/* false}
if {[info exists ::env(PICTURE_LAYERS)] && $::env(PICTURE_LAYERS) ne ""} {
  foreach layer $::env(PICTURE_LAYERS) {
    lappend options -display_option [list Layers/$layer true]
  }
  foreach kind {Signal Clock} {
    lappend options -display_option [list Nets/$kind true]
  }
}

# With PICTURE_NETS, the wires of those nets alone
# Other nets lose their wires in this session only, because the viewer
# cannot highlight without its window.
if {[info exists ::env(PICTURE_NETS)]} {
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getName] ni $::env(PICTURE_NETS) && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# PICTURE_AREA gives a window in um, x1 y1 x2 y2, at a finer resolution
set resolution 0.25
if {[info exists ::env(PICTURE_AREA)]} {
  lappend options -area $::env(PICTURE_AREA)
  set resolution 0.05
}
save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)
