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

# Stage gate
# The last step of a stage that edits the netlist or the placement, after
# its final timing update and before its database is written. A miss, or a
# scene with no timed path, raises an error, so the layout tool exits
# non-zero and make stops at the stage. Slack is judged at the 0.1 ps that
# the line prints, because a repair that stops on its margin can end a
# fraction of that under it once the cells are legalized.
proc stage_gate {stage} {
  global setup_floors hold_floors hold_cells
  set floors [list [dict get $setup_floors $stage] {}]
  if {[dict exists $hold_floors $stage]} {
    lset floors 1 [dict get $hold_floors $stage]
  }
  set scenes [sta::scenes]
  set failed [expr {[llength $scenes] == 0}]
  set fields {}
  foreach check {setup hold} path_delay {max min} floor $floors {
    set worst ""
    set worst_scene none
    foreach scene $scenes {
      set slack [expr {[sta::worst_slack_scene $scene $path_delay] * 1e12}]
      if {$slack > 1e15} {
        # No path timed in this scene
        set failed 1
        lappend fields "$check unconstrained ([$scene name])"
        continue
      }
      set slack [expr {round($slack * 10) / 10.0}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_scene [$scene name]
      }
    }
    if {$worst eq ""} {
      set failed 1
      continue
    }
    if {$floor eq ""} {
      lappend fields [format "%s %.1f (%s, not judged)" $check $worst $worst_scene]
    } elseif {$worst >= $floor} {
      lappend fields [format "%s %.1f >= %s (%s)" $check $worst $floor $worst_scene]
    } else {
      set failed 1
      lappend fields [format "%s %.1f < %s (%s)" $check $worst $floor $worst_scene]
    }
  }

  set hold_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $hold_cells} {
      incr hold_count
    }
  }
  set verdict [expr {$failed ? "FAIL" : "PASS"}]
  puts "${stage}_gate: $verdict [join $fields {, }] ps, $hold_count hold cells"
  if {$failed} {
    error "${stage}_gate: slack under the stage's floor, no database written"
  }
}
