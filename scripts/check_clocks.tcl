# Skew, insertion delay and slew of each clock tree, at one corner in one mode

source flow/settings.tcl
set_thread_count 4
set corner $::env(CLOCKS_CORNER)
set mode $::env(CLOCKS_MODE)
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "check_clocks: FAIL $text"
}

# Limits in ps, held at every corner
set insertion_limits {core_clk 300 fabric_clk 200}
set skew_limits {core_clk 75 fabric_clk 35}
# Aims in ps, held at every corner too, SS being where they bind. fabric_clk
# has no aim of its own on insertion and skew, so its limits stand in.
set insertion_aims {core_clk 290 fabric_clk 200}
set skew_aims {core_clk 65 fabric_clk 35}
set slew_aim 50
# SRAM clock pins are left out of the skew, as the clock gates are, because
# the tree reaches them early on purpose: each wrapper's gate hangs a level
# up the tree, so that the macro captures up to sram_clock_span ahead of the
# latest register on the layout tool's late estimate, and the hold at its
# inputs is met by the clock. The 5% derates on the branches that the two do
# not share add about 25 ps, and routing some 20 ps more, so a lead of the
# early arrival at a macro pin over the latest register's late arrival up to
# sram_lead_limit is what that move gives, and more is a fault of the tree.
set sram_lead_limit 100

# Libraries of the corner
# The settings list the slow corner's files; the others differ only in the
# corner's name.
foreach liberty $liberty_files {
  read_liberty [string map [list _SS_ _${corner}_] $liberty]
}
read_db $::env(CLOCKS_DATABASE)

# Constraints of the mode, noting the clock-path slew limit that they set
set slew_limit ""
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set ::slew_limit [lindex [lsearch -all -inline -not -glob $args -*] 0]
  }
  sdc_set_max_transition {*}$args
}
set ::clock_tree_built 1
read_sdc [dict get [list func $sdc_file shift $shift_sdc_file] $mode]
set_propagated_clock [all_clocks]
if {$slew_limit eq ""} {
  fail "$mode: the SDC sets no clock-path transition limit (set_max_transition -clock_path)"
  set slew_limit 0
}
read_spef $::env(CLOCKS_SPEF)

proc late {pin} {
  return [get_property $pin arrival_max_rise]
}

proc early {pin} {
  return [get_property $pin arrival_min_rise]
}

proc sram_pin {pin} {
  return [expr {[get_property [get_cells -of_objects $pin] ref_name] in $::macro_masters}]
}

# Worst late arrival against early arrival between two of the groups, each
# {late late_pin early early_pin}, less the pessimism of their common path
# up to a pin with the given spread; returns {skew late_pin early_pin}
proc worst_pair {groups common_spread} {
  set best [list -inf {} {}]
  if {[llength $groups] < 2} {
    return $best
  }
  set by_late [lsort -real -decreasing -index 0 $groups]
  set by_early [lsort -real -increasing -index 2 $groups]
  foreach launch [lrange $by_late 0 1] {
    foreach capture [lrange $by_early 0 1] {
      if {$launch eq $capture} {
        continue
      }
      set skew [expr {[lindex $launch 0] - [lindex $capture 2] - $common_spread}]
      if {$skew > [lindex $best 0]} {
        set best [list $skew [lindex $launch 1] [lindex $capture 3]]
      }
    }
  }
  return $best
}

# One group out of several: the latest late and earliest early arrival
proc merge {groups} {
  set merged [list -inf {} inf {}]
  foreach group $groups {
    if {[lindex $group 0] > [lindex $merged 0]} {
      lset merged 0 [lindex $group 0]
      lset merged 1 [lindex $group 1]
    }
    if {[lindex $group 2] < [lindex $merged 2]} {
      lset merged 2 [lindex $group 2]
      lset merged 3 [lindex $group 3]
    }
  }
  return $merged
}

proc better {first second} {
  return [expr {[lindex $second 0] > [lindex $first 0] ? $second : $first}]
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set earlier_failures [llength $failures]
  if {![dict exists $insertion_limits $name] || ![dict exists $skew_limits $name]
      || ![dict exists $insertion_aims $name] || ![dict exists $skew_aims $name]} {
    fail "$name $mode $corner: no limits for this clock"
    continue
  }
  set source [lindex [get_property $clock sources] 0]
  if {$source eq ""} {
    fail "$name $mode $corner: the clock has no source pin"
    continue
  }

  # The tree, net by net from the source: a load pin ends the tree where its
  # cell passes no clock on
  set root [get_nets -of_objects $source]
  set nets [list $root]
  set driver [dict create $root $source]
  set loads {}
  set tree_pins [list $source]
  set sinks {}
  set bare {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    if {[get_property $net wire_capacitance] <= 0} {
      lappend bare [get_full_name $net]
    }
    set net_loads {}
    foreach pin [get_pins -of_objects $net] {
      lappend tree_pins $pin
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set outputs {}
      foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next eq "" || ![llength [get_property $output clocks]] || [dict exists $driver $next]} {
          continue
        }
        dict set driver $next $output
        lappend nets $next
        lappend outputs $next
      }
      if {[llength $outputs]} {
        lappend net_loads [list $pin $outputs]
      } else {
        lappend sinks $pin
        lappend net_loads [list $pin {}]
      }
    }
    dict set loads $net $net_loads
  }
  if {[llength $bare]} {
    fail "$name $mode $corner: [llength $bare] nets of the tree carry no parasitics, [lindex $bare 0] first"
  }
  if {![llength $sinks]} {
    fail "$name $mode $corner: the clock reaches no register"
    continue
  }

  # Insertion delay at each register and SRAM clock pin, midway between the
  # early and the late arrival
  set lowest inf
  set highest -inf
  foreach pin $sinks {
    set nominal [expr {([late $pin] + [early $pin]) / 2}]
    if {$nominal < $lowest} {
      set lowest $nominal
    }
    if {$nominal > $highest} {
      set highest $nominal
      set latest_pin [get_full_name $pin]
    }
  }

  # Skew as the timer sees it between any two registers: late launch against
  # early capture, less the spread at the last pin that their paths share.
  # The nets are taken from the leaves up.
  set groups {}
  set worst [list -inf {} {}]
  foreach net [lreverse $nets] {
    set net_groups {}
    foreach load [dict get $loads $net] {
      lassign $load pin outputs
      if {![llength $outputs]} {
        if {![sram_pin $pin]} {
          lappend net_groups [list [late $pin] $pin [early $pin] $pin]
        }
        continue
      }
      set below [lmap output $outputs {dict get $groups $output}]
      set below [lsearch -all -inline -not -index 0 $below -inf]
      if {![llength $below]} {
        continue
      }
      set spread [expr {[late $pin] - [early $pin]}]
      set worst [better $worst [worst_pair $below $spread]]
      lappend net_groups [merge $below]
    }
    set common [dict get $driver $net]
    set worst [better $worst [worst_pair $net_groups [expr {[late $common] - [early $common]}]]]
    dict set groups $net [merge $net_groups]
  }
  lassign $worst skew launch capture
  if {$skew eq "-inf"} {
    set skew 0.0
  }

  # Lead of the SRAM clock pins over the latest register
  set latest_register -inf
  foreach pin $sinks {
    if {![sram_pin $pin]} {
      set latest_register [expr {max($latest_register, [late $pin])}]
    }
  }
  set sram_lead -inf
  set sram_lead_pin ""
  foreach pin $sinks {
    if {[sram_pin $pin] && $latest_register - [early $pin] > $sram_lead} {
      set sram_lead [expr {$latest_register - [early $pin]}]
      set sram_lead_pin [get_full_name $pin]
    }
  }

  # Slew at every pin of the tree, the source and the cells' outputs included
  set slew_worst 0.0
  set slew_pin ""
  set over_limit 0
  set over_aim 0
  foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $slew_worst} {
      set slew_worst $slew
      set slew_pin [get_full_name $pin]
    }
    if {$slew > $slew_limit} {
      incr over_limit
    }
    if {$slew > $slew_aim} {
      incr over_aim
    }
  }

  # Limits first, then the aims, each figure failing once
  set insertion_limit [dict get $insertion_limits $name]
  set skew_limit [dict get $skew_limits $name]
  set insertion_aim [dict get $insertion_aims $name]
  set skew_aim [dict get $skew_aims $name]
  set where "$name $mode $corner"
  if {$highest > $insertion_limit} {
    fail [format "%s: insertion delay %.2f ps at %s, over the limit of %s ps" $where $highest $latest_pin $insertion_limit]
  } elseif {$highest > $insertion_aim} {
    fail [format "%s: insertion delay %.2f ps at %s, over the aim of %s ps" $where $highest $latest_pin $insertion_aim]
  }
  if {$skew > $skew_limit} {
    fail [format "%s: skew %.2f ps, over the limit of %s ps" $where $skew $skew_limit]
  } elseif {$skew > $skew_aim} {
    fail [format "%s: skew %.2f ps, over the aim of %s ps" $where $skew $skew_aim]
  }
  if {$sram_lead_pin ne "" && $sram_lead > $sram_lead_limit} {
    fail [format "%s: SRAM clock pin %s %.2f ps ahead of the latest register, over the limit of %s ps" $where $sram_lead_pin $sram_lead $sram_lead_limit]
  }
  if {$over_limit} {
    fail [format "%s: slew over the limit of %s ps at %d pins, worst %.2f ps at %s" $where $slew_limit $over_limit $slew_worst $slew_pin]
  } elseif {$over_aim} {
    fail [format "%s: slew over the aim of %s ps at %d pins, worst %.2f ps at %s" $where $slew_aim $over_aim $slew_worst $slew_pin]
  }
  set verdict [expr {[llength $failures] > $earlier_failures ? "FAIL" : "PASS"}]
  puts [format "check_clocks: %s: insertion %.2f to %.2f ps (aim %s, limit %s), skew %.2f ps (aim %s, limit %s), slew %.2f ps (aim %s, limit %s), %d sinks, %d of %d pins over the aim: %s" \
    $where $lowest $highest $insertion_aim $insertion_limit $skew $skew_aim $skew_limit $slew_worst $slew_aim $slew_limit \
    [llength $sinks] $over_aim [llength $tree_pins] $verdict]
  if {$sram_lead_pin ne ""} {
    puts [format "check_clocks: %s: SRAM clock pins at most %.2f ps ahead of the latest register (limit %s), at %s" \
      $where $sram_lead $sram_lead_limit $sram_lead_pin]
  }
  if {$launch ne ""} {
    puts [format "check_clocks: %s: skew from %s (late %.2f ps) to %s (early %.2f ps), latest %s, slowest edge %s" \
      $where [get_full_name $launch] [late $launch] [get_full_name $capture] [early $capture] $latest_pin $slew_pin]
  }
}

if {[llength $failures]} {
  puts "check_clocks: FAIL $mode $corner, [llength $failures] faults"
  exit 1
}
puts "check_clocks: PASS $mode $corner"
