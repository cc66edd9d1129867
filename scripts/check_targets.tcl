# Targets of the specification that sign-off does not measure, on a placed or routed DEF

source flow/load.tcl
set_thread_count 4
set def_file $::env(TARGETS_DEF)
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "check_targets: FAIL $text"
}

proc um2 {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# Utilization over the core
# Fillers and decaps fill what is left, so they are not counted. The core is
# sized at the starting utilization, and scan, buffers, taps, the clock tree
# and repair may add up to ten points to it.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used_area 0.0
set logic_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    continue
  }
  set used_area [expr {$used_area + [um2 $master]}]
  if {[$master isBlock] || $type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    continue
  }
  incr logic_count
  if {[string match *_SL [$master getName]]} {
    incr slvt_count
  }
}
set placed_utilization [expr {$used_area / $core_area}]
set upper_bound [expr {$utilization + 0.10}]
puts [format "check_targets: utilization %.1f%% (%.0f um2 of cells and macros over a core of %.0f um2), target %.0f%% to %.0f%%" \
  [expr {100 * $placed_utilization}] $used_area $core_area [expr {100 * $utilization}] [expr {100 * $upper_bound}]]
if {$placed_utilization < $utilization || $placed_utilization > $upper_bound} {
  fail [format "utilization %.1f%% lies outside %.0f%% to %.0f%%" \
    [expr {100 * $placed_utilization}] [expr {100 * $utilization}] [expr {100 * $upper_bound}]]
}

# SLVT share of the logic instances (taps, endcaps, fillers and macros left out)
if {$logic_count == 0} {
  fail "no logic instances in $def_file"
} else {
  set slvt_share [expr {double($slvt_count) / $logic_count}]
  puts [format "check_targets: SLVT %d of %d logic instances (%.1f%%), limit 25%%" $slvt_count $logic_count [expr {100 * $slvt_share}]]
  if {$slvt_share > 0.25} {
    fail [format "SLVT on %.1f%% of instances, over 25%%" [expr {100 * $slvt_share}]]
  }
}

if {[llength $failures]} {
  puts "check_targets: FAIL, [llength $failures] targets missed in $def_file"
  exit 1
}
puts "check_targets: PASS $def_file"
