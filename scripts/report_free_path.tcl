# Worst free walker hop path of the placed design, ideal clocks, slow corner

source flow/load.tcl
read_db $flow_dir/5_placed.odb
read_sdc $sdc_file
source flow/rc.tcl
estimate_parasitics -placement

set report_dir $flow_dir/reports
file mkdir $report_dir

set starts [get_cells -quiet {u_free.back_walk*}]
set ends [get_cells -quiet {u_free.req_desc_ptr*}]
if {![llength $starts] || ![llength $ends]} {
  error "free_path: no registers u_free.back_walk* or u_free.req_desc_ptr*"
}
set paths [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 1]
if {![llength $paths]} {
  error "free_path: no timed path from u_free.back_walk* to u_free.req_desc_ptr*"
}
set path [lindex $paths 0]
report_checks -from $starts -to $ends -path_delay max -fields {slew cap fanout} -digits 1 > $report_dir/free_path.rpt

# Gates on the path and the full adders among them
set gates 0
set adders {}
foreach pin [[$path path] pins] {
  if {[$pin is_driver] && ![$pin is_top_level_port] && [$pin instance] ne [[$path startpoint] instance]} {
    incr gates
    set master [get_property [$pin instance] ref_name]
    if {[string match FA* $master]} {
      lappend adders [format "%s %.1f ps" $master [get_property $pin slew_max]]
    }
  }
}
puts [format "free_path: %s to %s, slack %.1f ps, %d gates, full adders: %s" \
  [get_full_name [[$path startpoint] instance]] [get_full_name [[$path endpoint] instance]] \
  [expr {[$path slack] * 1e12}] $gates [expr {[llength $adders] ? [join $adders {, }] : "none"}]]
puts [format "free_path: worst setup slack of the design %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
