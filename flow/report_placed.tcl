# Timing, area and congestion of the placed design, ideal clocks, slow corner

source flow/load.tcl
read_db $flow_dir/5_placed.odb
read_sdc $sdc_file
source flow/rc.tcl
estimate_parasitics -placement

set report_dir $flow_dir/reports
file mkdir $report_dir

report_checks -path_delay max -group_path_count 20 -format end > $report_dir/setup_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format end > $report_dir/hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

set block [ord::get_db_block]
set cells 0
set flops 0
set gates 0
set buffers 0
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] ne "CORE"} {
    incr physical
    continue
  }
  incr cells
  if {[string match SDF* $name]} {
    incr flops
  } elseif {[string match ICG* $name]} {
    incr gates
  } elseif {[regexp {^(BUF|HB|TIE)} $name]} {
    incr buffers
  }
}

puts "placed: cells $cells (flops $flops, clock gates $gates, buffers and ties $buffers), taps and endcaps $physical"
puts "placed: setup wns [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, tns [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] ps"
puts "placed: hold wns [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps, tns [format %.1f [expr {[sta::total_negative_slack_cmd min] * 1e12}]] ps"
report_design_area

# Congestion from a trial global route
global_route -allow_congestion -verbose -congestion_report_file $report_dir/congestion.rpt
