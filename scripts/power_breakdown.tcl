# Workload power by group, from the files of a sign-off run
# POWER_RUN names the sign-off run's folder, POWER_CORNER its power corner
# (TT or FF) and POWER_TABLE the table to write. The run's power check
# gives the total; this splits it into the clock network, registers, logic,
# hold cells and macros, leakage by threshold voltage, and units.

set run $::env(POWER_RUN)
set corner [expr {[info exists ::env(POWER_CORNER)] ? $::env(POWER_CORNER) : "TT"}]
set table_path $::env(POWER_TABLE)
foreach path [list $run/layout/final.odb $run/parasitics/$corner.spef $run/activity/activity.tcl $run/power/ports.sdc] {
  if {![file exists $path]} {
    puts "power_breakdown: FAIL, no $path"
    exit 1
  }
}

# Libraries of the corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach pattern [list "asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*"] {
    foreach lib [glob $lib_dir/$pattern] {
      read_liberty $lib
    }
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_db $run/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $run/parasitics/$corner.spef] 1]
read_spef $run/parasitics/$corner.spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
namespace eval ::so {}
source $run/activity/activity.tcl

# Group of each cell
proc group_of {name cell} {
  if {[string match fake* $cell]} {
    return macros
  } elseif {[string match ICG* $cell]} {
    return clock_gates
  } elseif {[regexp {^(clkbuf|clkload|.*_clock_buffer$)} $name]} {
    return clock_buffers
  } elseif {[string match HB* $cell]} {
    return hold_cells
  } elseif {[regexp {^(DFF|SDF|ASYNC)} $cell]} {
    return registers
  } elseif {[regexp {^(FILL|TAP|DECAP)} $cell]} {
    return fill
  }
  return logic
}

set groups {}
set units {}
set leakage {}
set registers {}
set total 0.0
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set name [string map {\\ {}} [get_full_name $inst]]
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leak all
  set group [group_of $name $cell]
  if {$group eq "registers"} {
    lappend registers $inst
  }
  foreach {key value} [list count 1 internal $internal switching $switching leakage $leak total $all] {
    dict set groups $group $key [expr {[dict exists $groups $group $key] ? [dict get $groups $group $key] + $value : $value}]
  }
  set unit [lindex [split $name .] 0]
  if {![string match u_* $unit] || [llength [split $name .]] == 1} {
    set unit top
  }
  dict set units $unit [expr {[dict exists $units $unit] ? [dict get $units $unit] + $all : $all}]
  set vt [lindex [split $cell _] end]
  if {$group ne "macros" && $group ne "fill"} {
    dict set leakage $vt [expr {[dict exists $leakage $vt] ? [dict get $leakage $vt] + $leak : $leak}]
  }
  set total [expr {$total + $all}]
}

# Clock pin share of the registers
# With their data pins still, a register's internal power is what its clock
# pin draws.
set clock_pins 0.0
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ni {CLK}} {
      sta::set_power_pin_activity $pin 0 0
    } elseif {[get_property $pin direction] eq "output"} {
      sta::set_power_pin_activity $pin 0 0
    }
  }
}
foreach inst $registers {
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leak all
  set clock_pins [expr {$clock_pins + $internal}]
}

# Table
set mw 1e3
set handle [open $table_path w]
puts $handle "# Workload power at $corner by group, from sign-off run [file tail [file normalize $run]] (scripts/power_breakdown.tcl)"
puts $handle "group\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
set register_total [dict get $groups registers total]
foreach group {macros clock_buffers clock_gates registers hold_cells logic} {
  if {![dict exists $groups $group]} {
    puts $handle [join [list $group 0 0 0 0 0] \t]
    continue
  }
  set row [list $group [dict get $groups $group count]]
  foreach key {internal switching leakage total} {
    lappend row [format %.3f [expr {[dict get $groups $group $key] * $mw}]]
  }
  puts $handle [join $row \t]
}
puts $handle [join [list register_clock_pins [llength $registers] [format %.3f [expr {$clock_pins * $mw}]] 0 0 [format %.3f [expr {$clock_pins * $mw}]]] \t]
set network [expr {[dict get $groups clock_buffers total] + [dict get $groups clock_gates total] + $clock_pins}]
puts $handle "clock_network\t\t\t\t\t[format %.3f [expr {$network * $mw}]]"
puts $handle "registers_without_clock_pins\t\t\t\t\t[format %.3f [expr {($register_total - $clock_pins) * $mw}]]"
puts $handle "all_but_macros\t\t\t\t\t[format %.3f [expr {($total - [dict get $groups macros total]) * $mw}]]"
puts $handle "all\t\t\t\t\t[format %.3f [expr {$total * $mw}]]"
dict for {vt value} $leakage {
  puts $handle "leakage_$vt\t\t\t\t\t[format %.4f [expr {$value * $mw}]]"
}
foreach unit [lsort [dict keys $units]] {
  puts $handle "unit_$unit\t\t\t\t\t[format %.3f [expr {[dict get $units $unit] * $mw}]]"
}
close $handle
puts "power_breakdown: wrote $table_path, [format %.2f [expr {$total * $mw}]] mW in all"
