# Read-back of the hand-off views at one corner

source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEWS_DIR)
set signoff_dir $::env(SIGNOFF_TIMING)
set wrapper_file $::env(WRAPPER_FILE)
set failures 0

proc fail {text} {
  incr ::failures
  puts "check_views: FAIL $::corner $text"
}

# The first ten of a list, and the count
proc fail_each {texts} {
  foreach text [lrange $texts 0 9] {
    fail $text
  }
  if {[llength $texts] > 10} {
    fail "[llength $texts] in all"
  }
}

proc finish {} {
  if {$::failures} {
    puts "check_views: $::corner FAIL"
    exit 1
  }
}

# Tolerance, ps
# The model is written on the same extraction as sign-off's, so what is left
# is the model's abstraction of each path, which stays small while every
# port's buffer and register stand by its pin. The clocks' minimum_period
# keeps to the same tolerance.
set tolerance [dict get {slow 25 fast 15} $corner]

# Views, and the cells' LEF for the wrapper's rows
read_lef $tech_lef
read_lef [lindex $cell_lefs 0]
read_lef $view_dir/rbm.lef
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_[dict get {slow SS fast FF} $corner]_nldm_220122.lib.gz
read_liberty $view_dir/rbm_$corner.lib

# Pins of the LEF against ports of the model
set master [[ord::get_db] findMaster rbm]
if {$master eq "NULL"} {
  fail "$view_dir/rbm.lef has no macro rbm"
  finish
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  dict set lef_pins [$mterm getName] [$mterm getIoType]
}
set liberty_pins {}
foreach port [get_lib_pins rbm_$corner/rbm/*] {
  if {![$port is_bus] && ![$port is_pwr_gnd]} {
    dict set liberty_pins [get_name $port] [get_property $port direction]
  }
}
set mismatches {}
foreach pin [dict keys $lef_pins] {
  if {![dict exists $liberty_pins $pin]} {
    lappend mismatches "LEF pin $pin is no port of rbm_$corner.lib"
  } elseif {[string tolower [dict get $lef_pins $pin]] ne [dict get $liberty_pins $pin]} {
    lappend mismatches "LEF pin $pin is [dict get $lef_pins $pin], the model's port [dict get $liberty_pins $pin]"
  }
}
foreach pin [dict keys $liberty_pins] {
  if {![dict exists $lef_pins $pin]} {
    lappend mismatches "port $pin of rbm_$corner.lib is no LEF pin"
  }
}
puts "check_views: $corner [dict size $lef_pins] LEF pins, [dict size $liberty_pins] model ports"
fail_each $mismatches
finish

# Wrapper with the block's ports, one bus a port
set widths {}
set directions {}
dict for {pin direction} $lef_pins {
  if {[regexp {^(\w+)\[(\d+)\]$} $pin -> base bit]} {
    dict lappend widths $base $bit
    dict set directions $base $direction
  } else {
    dict set directions $pin $direction
  }
}
set handle [open $wrapper_file w]
puts $handle "module rbm_wrapper ([join [dict keys $directions] {, }]);"
dict for {name direction} $directions {
  set range ""
  if {[dict exists $widths $name]} {
    set bits [dict get $widths $name]
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  puts $handle "  [string tolower $direction] $range$name;"
}
puts $handle "  rbm u_rbm ([join [lmap name [dict keys $directions] {string cat .$name ($name)}] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $wrapper_file
link_design rbm_wrapper

# Clock arrival at each reference register, behind the clock port
set references {}
set handle [open $view_dir/rbm_${corner}_reference.txt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line clock early late pin
  dict set references $pin [dict create clock $clock early $early late $late]
}
close $handle

# Budgets
# The func SDC view is read command by command. The model's delays are
# nominal, as a cell's are, so the derates apply to them as at the top level,
# while its checks already hold the block's derates. The SRAM derates name
# cells inside the model and are left out. A budget counts from a reference
# register inside the block, so in the wrapper it counts from the model's
# clock pin, moved by that register's arrival: inputs later, outputs earlier,
# late for setup and early for hold, as sign-off takes it.
set handle [open $view_dir/rbm_func.sdc]
set sdc_text [string map [list "\\\n" " "] [read $handle]]
close $handle
set budgets {}
set bounded {}
foreach line [split $sdc_text "\n"] {
  if {[regexp {^set_max_delay .*-ignore_clock_latency} $line]} {
    foreach port [regexp -all -inline -- {get_ports \{[^\}]+\}} $line] {
      dict set bounded [lindex $port 1] 1
    }
  }
  if {[regexp {^\s*(#|$)} $line] || [regexp {^current_design\M} $line] || [regexp {^set_timing_derate .*get_lib_cells} $line]} {
    continue
  }
  if {[regexp {^set_(input|output)_delay (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\](.*)$} $line -> kind value head pin tail]} {
    if {![dict exists $references $pin]} {
      fail "reference pin $pin has no arrival in rbm_${corner}_reference.txt"
      continue
    }
    set clock [dict get $references $pin clock]
    set side [expr {[regexp {(^| )-max( |$)} $head$tail] ? "max" : "min"}]
    set edge [dict get {max late min early} $side]
    set shift [dict get $references $pin $edge]
    set moved [expr {$kind eq "input" ? $value + $shift : $value - $shift}]
    set clock_port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    foreach port [regexp -all -inline -- {get_ports \{[^\}]+\}} $tail] {
      dict set budgets [lindex $port 1] $side [list $kind $clock $value]
    }
    set line "set_${kind}_delay $moved $head-reference_pin \[get_pins u_rbm/$clock_port\]$tail"
  }
  uplevel #0 $line
}
puts "check_views: $corner [dict size $budgets] ports with budgets in rbm_func.sdc"
if {![dict size $budgets]} {
  fail "rbm_func.sdc sets no budget against a reference register"
}
finish

# Sign-off's budgets and port slacks
# An output's slack is that of its own end. An input has one where it starts
# the worst path to a register, so inputs that start no such path have none.
set signoff_file $signoff_dir/sta.tsv
if {![file readable $signoff_file]} {
  fail "no sign-off timing at $signoff_file"
  finish
}
set signoff_slacks {}
set signoff_budgets {}
set signoff_periods {}
set sink_clocks {}
set setup_ends {}
set signoff_worst ""
set handle [open $signoff_file]
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    clock {
      dict set signoff_periods [lindex $fields 1] [sta::time_sta_ui [expr {[lindex $fields 2] * 1e-9}]]
    }
    sink {
      lassign $fields - clock pin
      dict lappend sink_clocks [string range $pin 0 [string last / $pin]-1] $clock
    }
    slack {
      lassign $fields - side role is_port slack end start
      if {$side eq "max"} {
        set slack_ps [sta::time_sta_ui [expr {$slack * 1e-9}]]
        if {$signoff_worst eq "" || $slack_ps < $signoff_worst} {
          set signoff_worst $slack_ps
        }
        if {$role eq "setup" && !$is_port} {
          lappend setup_ends [list $slack_ps $end $start]
        }
      }
      set port [expr {$is_port ? $end : ([string first / $start] < 0 ? $start : "")}]
      if {$port eq ""} {
        continue
      }
      set slack [sta::time_sta_ui [expr {$slack * 1e-9}]]
      if {![dict exists $signoff_slacks $port $side] || $slack < [dict get $signoff_slacks $port $side]} {
        dict set signoff_slacks $port $side $slack
      }
    }
    sdc {
      if {[lindex $fields 1] in {set_input_delay set_output_delay} && "-reference_pin" in $fields} {
        set side [expr {"-max" in $fields ? "max" : "min"}]
        set clock [string range [lindex $fields [lsearch $fields -clock]+1] 7 end]
        set port [string range [lindex $fields end] 6 end]
        dict set signoff_budgets $port $side [list $clock [sta::time_sta_ui [expr {[lindex $fields 2] * 1e-9}]]]
      }
    }
  }
}
close $handle
if {![dict size $signoff_slacks] || ![dict size $signoff_budgets]} {
  fail "$signoff_file holds [dict size $signoff_slacks] port slacks and [dict size $signoff_budgets] budgets"
  finish
}

# Same budgets in the SDC view as in sign-off
set mismatches {}
dict for {port sides} $signoff_budgets {
  dict for {side budget} $sides {
    lassign $budget clock value
    if {![dict exists $budgets $port $side]} {
      lappend mismatches [format "%s -%s: sign-off's budget of %.1f ps on %s is not in rbm_func.sdc" $port $side $value $clock]
      continue
    }
    lassign [dict get $budgets $port $side] kind view_clock view_value
    if {$view_clock ne $clock || abs($view_value - $value) > 0.01} {
      lappend mismatches [format "%s -%s: rbm_func.sdc sets %.1f ps on %s, sign-off %.1f ps on %s" \
        $port $side $view_value $view_clock $value $clock]
    }
  }
}
dict for {port sides} $budgets {
  dict for {side budget} $sides {
    if {![dict exists $signoff_budgets $port $side]} {
      lappend mismatches "$port -$side: rbm_func.sdc sets a budget that sign-off did not"
    }
  }
}
fail_each $mismatches
finish

# Each input's worst path in the block, on sign-off's parasitics
# Sign-off's table gives an input's slack only where the input starts the
# worst path into an end, so it can show a lesser path of the input and hide
# its worst behind a worse path from inside. The model times the worst, so
# an input is compared with its own worst path in the block, timed on
# sign-off's parasitics and constraints.
# Sign-off's table still binds it: no input's worst may lie above the slack
# that sign-off shows for it. Outputs keep the table's slack of their end.
set block_file $::env(PORT_SLACKS)
if {![file readable $block_file]} {
  fail "no port slacks of the block at $block_file"
  finish
}
set block_slacks {}
set block_ends {}
set handle [open $block_file]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign [split $line "\t"] port side slack other
  dict set block_slacks $port $side $slack
  dict set block_ends $port $side $other
}
close $handle
if {![dict size $block_slacks]} {
  fail "$block_file holds no port slack"
  finish
}
set disagreements {}
set hidden {}
dict for {port sides} $signoff_slacks {
  if {[get_property [get_ports $port] direction] ne "input"} {
    continue
  }
  dict for {side signoff_slack} $sides {
    if {![dict exists $block_slacks $port $side]} {
      lappend disagreements [format "%s %s: sign-off %.1f ps, the block times no path" $port $side $signoff_slack]
      continue
    }
    set block_slack [dict get $block_slacks $port $side]
    if {$block_slack > $signoff_slack + 0.5} {
      lappend disagreements [format "%s %s: the block's worst path %.1f ps lies above sign-off's %.1f ps" \
        $port $side $block_slack $signoff_slack]
    } elseif {$block_slack < $signoff_slack - 0.5} {
      lappend hidden [format "%s %s %.1f ps (sign-off's table %.1f ps)" $port $side $block_slack $signoff_slack]
    }
  }
}
fail_each $disagreements
puts "check_views: $corner [dict size $block_slacks] inputs timed in the block, none above sign-off's table;\
  [llength $hidden] with a worse path than the table shows, the first [lrange $hidden 0 2]"
finish

# Port slacks, wrapper against the block
# A port without a budget must be one that is bounded without clock latency,
# which the model's arcs include, so it cannot be compared.
set unbudgeted {}
foreach port [dict keys $signoff_slacks] {
  if {[dict exists $budgets $port]} {
    continue
  }
  if {[dict exists $bounded $port]} {
    lappend unbudgeted $port
  } else {
    fail "$port has a sign-off slack but neither a budget nor a bound in rbm_func.sdc"
  }
}
set port_rows {}
foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  set compared 0
  set missing 0
  set worst_low {0 {}}
  set worst_high {0 {}}
  set outside {}
  dict for {port sides} $budgets {
    if {![dict exists $sides $side]} {
      continue
    }
    set kind [lindex [dict get $sides $side] 0]
    if {$kind eq "input" && [dict exists $block_slacks $port $side]} {
      set signoff_slack [dict get $block_slacks $port $side]
    } elseif {$kind ne "input" && [dict exists $signoff_slacks $port $side]} {
      set signoff_slack [dict get $signoff_slacks $port $side]
    } else {
      incr missing
      puts "check_views: $corner $check $port has no slack to compare"
      continue
    }
    set end [expr {$kind eq "input" ? [get_pins u_rbm/$port] : [get_ports $port]}]
    set paths [find_timing_paths -path_delay $side -to $end -group_path_count 1]
    if {![llength $paths]} {
      fail "$check $port: the model times no path at it, sign-off [format %.1f $signoff_slack] ps"
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    lappend port_rows [list $port $side $kind [lindex [dict get $sides $side] 1] \
      [get_property [lindex $paths 0] arrival] [get_property [lindex $paths 0] required] $signoff_slack]
    set difference [expr {$slack - $signoff_slack}]
    incr compared
    if {$difference < [lindex $worst_low 0]} {
      set worst_low [list $difference $port]
    }
    if {$difference > [lindex $worst_high 0]} {
      set worst_high [list $difference $port]
    }
    if {abs($difference) > $tolerance} {
      lappend outside [format "%s %.1f ps against sign-off's %.1f" $port $slack $signoff_slack]
    }
  }
  puts [format "check_views: %s %s: %d ports compared, the wrapper from %+.1f ps (%s) to %+.1f ps (%s) of sign-off's (inputs at their worst path in the block), tolerance %d ps; %d budgets without a slack" \
    $corner $check $compared {*}$worst_low {*}$worst_high $tolerance $missing]
  if {!$compared} {
    fail "$check: no port compared"
  }
  fail_each [lmap text $outside {string cat "$check " $text}]
}
puts "check_views: $corner [llength $unbudgeted] ports bounded by set_max_delay without clock latency, not compared: [lsort $unbudgeted]"

# Each compared port's arrival and required time in the wrapper, for the
# registered top (check_views_top.tcl)
set handle [open [file dirname $wrapper_file]/ports_$corner.tsv w]
puts $handle "# tolerance $tolerance ps; port, max or min, input or output, clock, wrapper arrival and required time, sign-off slack"
foreach row $port_rows {
  puts $handle [join $row "\t"]
}
close $handle

# Clock periods of the model
# write_timing_model gives each clock pin a minimum_period, the clock's period
# less the worst slack of the paths inside the block that start and end on
# that clock. It must fit the clock and agree with sign-off's worst internal
# path, which is taken from sign-off's endpoint slacks. A macro has no clock
# in that table and is taken to be on the clock of the register at the other
# end. A clock gate takes the clock at its own clock pin, since a gate can be
# enabled from a register of the other clock (the register block's request
# gate, from the AHB side's held index). An endpoint whose worst path starts at a port or on
# another clock hides the internal path behind it, so where one has less
# slack than the worst internal path found, sign-off's figure bounds the
# model from below only, and that endpoint's slack bounds it from above.
set report_file $::env(SIGNOFF_REPORT)
set process [dict get {slow SS fast FF} $corner]
set report_worst ""
if {[file readable $report_file]} {
  set handle [open $report_file]
  regexp "\"setup_slack_func_${process}_ns\": (\[-0-9.eE+\]+)" [read $handle] -> report_worst
  close $handle
}
if {$report_worst eq "" || $signoff_worst eq ""} {
  fail "no setup slack at $process in $report_file or in $signoff_file"
} else {
  set report_worst [sta::time_sta_ui [expr {$report_worst * 1e-9}]]
  puts [format "check_views: %s sign-off's worst setup slack at %s: %+.1f ps in its report, %+.1f ps over its endpoints" \
    $corner $process $report_worst $signoff_worst]
  if {abs($report_worst - $signoff_worst) > 0.01} {
    fail "sign-off's report and endpoint table are not of the same run"
  }
}

set handle [open $view_dir/rbm_$corner.lib]
set model_text [read $handle]
close $handle
set scale ""
if {[regexp {time_unit : "1(ps|ns)"} $model_text -> unit]} {
  set scale [dict get {ps 1.0 ns 1000.0} $unit]
} else {
  fail "rbm_$corner.lib gives its time in no unit that the read-back knows"
}
set clock_pins {}
set model_periods {}
set clock_arcs {}
set pin ""
set timing_type ""
set related ""
foreach line [split $model_text "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\) \{} $line]} {
    set timing_type ""
    set related ""
  } elseif {[regexp {^\s*clock : true;} $line]} {
    lappend clock_pins $pin
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> timing_type]} {
    if {$pin in $clock_pins && [regexp {^(setup|hold|recovery|removal|non_seq)} $timing_type]} {
      lappend clock_arcs "$timing_type on $pin from $related"
    }
  } elseif {$timing_type eq "minimum_period" && $pin in $clock_pins && $scale ne ""} {
    if {[regexp {^\s*values\("([^",]+)"\);} $line -> value]} {
      dict lappend model_periods $pin [expr {$value * $scale}]
    }
  }
}
puts "check_views: $corner [llength $clock_pins] clock pins in the model ([join $clock_pins {, }]), [llength $clock_arcs] setup or hold arcs between them"
# The read-back has nothing to compare such an arc with
fail_each [lmap arc $clock_arcs {string cat "the model's $arc is not compared"}]

set gate_clocks {}
set handle [open $::env(GATE_CLOCKS)]
while {[gets $handle line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  set fields [split $line "\t"]
  dict set gate_clocks [lindex $fields 0] [lrange $fields 1 end]
}
close $handle
if {![dict size $gate_clocks]} {
  fail "no clock gate in $::env(GATE_CLOCKS)"
}
proc clocks_of {pin} {
  set instance [string range $pin 0 [string last / $pin]-1]
  if {[dict exists $::sink_clocks $instance]} {
    return [dict get $::sink_clocks $instance]
  }
  if {[dict exists $::gate_clocks $instance]} {
    return [dict get $::gate_clocks $instance]
  }
  return {}
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  if {![dict exists $model_periods $port]} {
    fail "$name: the model has no minimum_period on $port"
    continue
  }
  set model_period [tcl::mathfunc::max {*}[dict get $model_periods $port]]
  if {![dict exists $signoff_periods $name] || abs([dict get $signoff_periods $name] - $period) > 0.01} {
    fail [format "%s: sign-off has no clock of that name with the SDC view's period of %.1f ps" $name $period]
    continue
  }
  set worst ""
  set behind {}
  foreach row $setup_ends {
    lassign $row slack end start
    set start_clocks [clocks_of $start]
    set end_clocks [clocks_of $end]
    set from_register [expr {[string first / $start] >= 0}]
    if {![llength $end_clocks]} {
      set end_clocks $start_clocks
    } elseif {![llength $start_clocks] && $from_register} {
      set start_clocks $end_clocks
    }
    if {$from_register && $name in $start_clocks && $name in $end_clocks} {
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst $row
      }
    } elseif {$name in $end_clocks || ![llength $end_clocks]} {
      lappend behind $slack
    }
  }
  if {$worst eq ""} {
    fail "$name: sign-off's endpoint table holds no path inside the block on this clock"
    continue
  }
  lassign $worst worst_slack worst_end worst_start
  set signoff_path [expr {$period - $worst_slack}]
  set hidden [lmap slack $behind {if {$slack < $worst_slack} {set slack} else continue}]
  set highest $signoff_path
  set text [format "check_views: %s %s: minimum_period %.1f ps, period %.1f ps; sign-off's worst internal path %.1f ps (%s to %s)" \
    $corner $name $model_period $period $signoff_path $worst_start $worst_end]
  if {[llength $hidden]} {
    set highest [expr {$period - [tcl::mathfunc::min {*}$hidden]}]
    append text [format " or up to %.1f ps behind a worse path from a port or another clock at %d endpoints" $highest [llength $hidden]]
  }
  puts [format "%s, the model %+.1f ps from %s, tolerance %d ps" $text [expr {$model_period - $signoff_path}] \
    [expr {[llength $hidden] ? "the first" : "it"}] $tolerance]
  if {$model_period > $period} {
    fail [format "%s: the model's minimum_period of %.1f ps is over the clock's period of %.1f ps" $name $model_period $period]
  }
  if {$model_period < $signoff_path - $tolerance || $model_period > $highest + $tolerance} {
    set range [format [expr {$highest > $signoff_path ? "%.1f to %.1f ps" : "%.1f ps"}] $signoff_path $highest]
    fail [format "%s: the model's minimum_period of %.1f ps lies more than %d ps outside sign-off's %s" \
      $name $model_period $tolerance $range]
  }
}

# The timer's own check of the model's clock pins, as a top level runs it
with_output_to_variable report {report_check_types -min_period -verbose}
set timer_checks [regexp -all -inline {Pin: (\S+)\s+(-?[0-9.]+)\s+period\s+(-?[0-9.]+)\s+min period\s+-+\s+(-?[0-9.]+)\s+slack} $report]
if {![llength $timer_checks]} {
  fail "the timer reports no minimum period check on the model"
}
foreach {match timer_pin timer_period timer_minimum timer_slack} $timer_checks {
  set timer_minimum [expr {abs($timer_minimum)}]
  set model_pin [lindex [split $timer_pin /] end]
  puts [format "check_views: %s the timer's worst minimum period check: %s, %.1f ps against %.1f ps, slack %+.1f ps" \
    $corner $timer_pin $timer_minimum $timer_period $timer_slack]
  if {![dict exists $model_periods $model_pin] || abs([tcl::mathfunc::max {*}[dict get $model_periods $model_pin]] - $timer_minimum) > 0.01} {
    fail "the timer reads a minimum period of $timer_minimum ps on $timer_pin, which is not the model's"
  }
  if {$timer_slack < 0} {
    fail "the timer flags the minimum period of $timer_pin"
  }
}

# Pin access, on the abstract's shapes
# Each signal pin must reach the block's edge on a layer that runs across
# that edge, be at least a wire wide, sit on the kit's track grid of its
# layer and keep every obstruction of its layer at the spacing to wide metal,
# which the kit's technology asks of an obstruction. The block's origin is
# taken on every track pitch and row height, as the top level must place it.
set tech [ord::get_db_tech]
set microns [$tech getDbUnitsPerMicron]
set block_width [$master getWidth]
set block_height [$master getHeight]
set tracks {}
set handle [open $platform_dir/openRoad/make_tracks.tcl]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^make_tracks (M[1-7]) -x_offset (\S+) -x_pitch (\S+) -y_offset (\S+) -y_pitch (\S+)} $line -> layer x_offset x_pitch y_offset y_pitch]} {
    dict lappend tracks $layer [lmap value [list $x_offset $x_pitch $y_offset $y_pitch] {expr {round($value * $microns)}}]
  }
}
close $handle
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set faults {}
set shapes 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [$mterm getName]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      set layer [$box getTechLayer]
      set layer_name [$layer getName]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      set direction [$layer getDirection]
      if {$x0 == 0 || $x1 == $block_width} {
        set across [expr {$y1 - $y0}]
        set centre [expr {($y0 + $y1) / 2.0}]
        set grids [lmap grid [dict get $tracks $layer_name] {lrange $grid 2 3}]
        set needed HORIZONTAL
      } elseif {$y0 == 0 || $y1 == $block_height} {
        set across [expr {$x1 - $x0}]
        set centre [expr {($x0 + $x1) / 2.0}]
        set grids [lmap grid [dict get $tracks $layer_name] {lrange $grid 0 1}]
        set needed VERTICAL
      } else {
        lappend faults "$pin on $layer_name does not reach the block's edge"
        continue
      }
      if {$direction ne $needed} {
        lappend faults "$pin on $layer_name leaves the block across its layer's [string tolower $direction] direction"
      }
      if {$across < [$layer getWidth]} {
        lappend faults [format "%s on %s is %.3f um wide, under the layer's %.3f um" $pin $layer_name \
          [expr {double($across) / $microns}] [expr {double([$layer getWidth]) / $microns}]]
      }
      set on_track 0
      foreach grid $grids {
        lassign $grid offset pitch
        if {fmod($centre - $offset, $pitch) == 0} {
          set on_track 1
        }
      }
      if {!$on_track} {
        lappend faults [format "%s on %s is centred at %.4f um, off the layer's track grid" $pin $layer_name \
          [expr {$centre / $microns}]]
      }
      set spacing [$layer getSpacing $block_width $block_width]
      foreach obstruction [expr {[dict exists $obstructions $layer_name] ? [dict get $obstructions $layer_name] : {}}] {
        lassign $obstruction ox0 oy0 ox1 oy1
        if {$ox0 < $x1 + $spacing && $ox1 > $x0 - $spacing && $oy0 < $y1 + $spacing && $oy1 > $y0 - $spacing} {
          lappend faults [format "%s on %s has an obstruction within %.3f um (%.3f %.3f %.3f %.3f)" $pin $layer_name \
            [expr {double($spacing) / $microns}] {*}[lmap value $obstruction {expr {double($value) / $microns}}]]
          break
        }
      }
    }
  }
}
puts "check_views: $corner pin shapes: $shapes shapes of [dict size $lef_pins] pins, [llength $faults] faults at the edge, on track and clear of obstructions"
fail_each [lmap text $faults {string cat "pin shape " $text}]

# Pin access, by the router
# The abstract stands in a wrapper floorplan at an origin on every track
# pitch and row height, and the router's pin access must find a way into
# each pin from outside the block.
proc least_common_multiple {numbers} {
  set result 1
  foreach number $numbers {
    set a $result
    set b $number
    while {$b} {
      lassign [list $b [expr {$a % $b}]] a b
    }
    set result [expr {$result / $a * $number}]
  }
  return $result
}
foreach library [[ord::get_db] getLibs] {
  set row_site [$library findSite $site]
  if {$row_site ne "NULL"} {
    break
  }
}
set pitches [list [$row_site getWidth] [$row_site getHeight]]
dict for {layer grids} $tracks {
  foreach grid $grids {
    lappend pitches [lindex $grid 1] [lindex $grid 3]
  }
}
set origin [expr {double([least_common_multiple $pitches]) / $microns}]
set core_inset [expr {double([$row_site getHeight]) / $microns}]
set die_width [expr {double($block_width) / $microns + 2 * $origin}]
set die_height [expr {double($block_height) / $microns + 2 * $origin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset $core_inset [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]]
dict for {layer grids} $tracks {
  foreach grid $grids {
    lassign [lmap value $grid {expr {double($value) / $microns}}] x_offset x_pitch y_offset y_pitch
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
  }
}
place_inst -name u_rbm -origin [list $origin $origin] -status FIRM
if {[catch {pin_access} message]} {
  fail "pin access at origin ($origin, $origin) um: $message (the log names the pins)"
} else {
  set accessed 0
  set points 0
  foreach iterm [[[ord::get_db_block] findInst u_rbm] getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set count [llength [$iterm getPrefAccessPoints]]
    incr points $count
    if {$count} {
      incr accessed
    } else {
      fail "pin access finds no way into [[$iterm getMTerm] getName]"
    }
  }
  puts "check_views: $corner pin access at origin ($origin, $origin) um: $accessed of [dict size $lef_pins] pins reached, $points access points"
}
finish
puts "check_views: $corner PASS"
