# Timing views at the slow corner and the fast corner

source flow/settings.tcl
set_thread_count $thread_count

define_corners slow fast
foreach liberty $liberty_files {
  read_liberty -corner slow $liberty
}
foreach liberty $fast_liberty_files {
  read_liberty -corner fast $liberty
}

# Both modes at both corners, for the stages from the shift repair on: func
# in the scenes slow and fast, shift in slow_shift and fast_shift, so that a
# repair for one mode cannot break the other
proc read_modes {} {
  global sdc_file shift_sdc_file liberty_files fast_liberty_files
  set ::clock_tree_built 1
  read_sdc -mode func $sdc_file
  set_propagated_clock [all_clocks]
  read_sdc -mode shift $shift_sdc_file
  set_mode shift
  set_propagated_clock [all_clocks]
  define_scene slow_shift -mode shift -liberty $liberty_files
  define_scene fast_shift -mode shift -liberty $fast_liberty_files
  set_mode func
}
