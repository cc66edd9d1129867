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
