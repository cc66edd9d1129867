# Timing views

source flow/settings.tcl
set_thread_count $thread_count

foreach liberty $liberty_files {
  read_liberty $liberty
}
