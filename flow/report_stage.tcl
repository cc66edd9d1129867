# Slack of a stage at each corner, in one line

proc report_stage {stage} {
  set fields {}
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set setup_total [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    set hold_total [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]
    lappend fields [format "%s setup %.1f/%.0f hold %.1f/%.0f" $corner $setup $setup_total $hold $hold_total]
  }
  puts "$stage: [join $fields {, }] ps (worst/total)"
}
