# Picture of a placed or routed DEF: cells and macros without taps, and the
# signal wires of the layers in PICTURE_LAYERS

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

save_image -resolution 0.25 {*}$options $::env(PICTURE_PNG)
