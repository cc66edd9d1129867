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

# Clock-path transition
# Measured only where a mode's SDC limits it.
set sdc_dir constraints
if {[info exists ::env(TARGETS_SDC_DIR)]} {
  set sdc_dir $::env(TARGETS_SDC_DIR)
}
set limited {}
foreach sdc [glob -nocomplain $sdc_dir/*.sdc] {
  set handle [open $sdc r]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_max_transition\M.*-clock_path} $line]} {
      lappend limited $sdc
    }
  }
  close $handle
}
if {[llength $limited]} {
  fail "clock-path transition is limited in [lsort -unique $limited], and this script does not measure it"
} else {
  puts "check_targets: clock slew not checked, because no SDC in $sdc_dir/ limits clock-path transition (set_max_transition -clock_path)"
}

# Skew and insertion delay of each clock, at the slow corner
# The plan sets no limit on them, so they are reported only. Without
# parasitics the wires are estimated from placement.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {[info exists ::env(TARGETS_SPEF)] && $::env(TARGETS_SPEF) ne ""} {
  read_spef $::env(TARGETS_SPEF)
  set parasitics "extracted parasitics"
} else {
  source flow/rc.tcl
  estimate_parasitics -placement
  set parasitics "wires estimated from placement"
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set root [[$block findBTerm $name] getNet]
  set direct [llength [$root getITerms]]
  sta::redirect_string_begin
  report_clock_latency -clock $clock -digits 1
  set report [sta::redirect_string_end]
  set found 0
  foreach line [split $report "\n"] {
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $line -> minimum maximum]} {
      set found 1
      break
    }
  }
  if {!$found} {
    fail "no clock latency reported for $name"
    continue
  }
  set skew [expr {$maximum - $minimum}]
  puts [format "check_targets: clock %s insertion %.1f to %.1f ps, skew %.1f ps (rise, %s, root fanout %d)" \
    $name $minimum $maximum $skew $parasitics $direct]
}

if {[llength $failures]} {
  puts "check_targets: FAIL, [llength $failures] targets missed in $def_file"
  exit 1
}
puts "check_targets: PASS $def_file"
