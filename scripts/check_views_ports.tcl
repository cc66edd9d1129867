# Worst slack of every port in the routed block, on sign-off's parasitics

source flow/settings.tcl
set_thread_count 4
set corner $::env(VIEW_CORNER)
foreach liberty [dict get [list slow $liberty_files fast $fast_liberty_files] $corner] {
  read_liberty $liberty
}
# The routed block whose views are read back
read_db $::env(PORTS_DATABASE)
# Sign-off's constraints as it applied them, with its reference registers,
# written in ns and fF
set_cmd_units -time ns -capacitance fF
read_sdc $::env(SIGNOFF_SDC)
set_cmd_units -time ps -capacitance fF
read_spef $::env(SIGNOFF_SPEF)

# An input's worst path over all its ends, which sign-off's table of
# endpoints can hide behind a worse path into the same end. An output's
# worst path is its own end's, which the table always holds.
set handle [open $::env(PORT_SLACKS) w]
puts $handle "# input port, max or min, worst slack in ps, its end"
set count 0
foreach port [all_inputs] {
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -from $port -group_path_count 1]
    if {![llength $paths]} {
      continue
    }
    set path [lindex $paths 0]
    puts $handle [join [list [get_full_name $port] $side [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]] "\t"]
    incr count
  }
}
close $handle
puts "check_views_ports: $corner $count port slacks written to $::env(PORT_SLACKS)"

# The clock at each clock gate's clock pin, for the model's periods: a gate
# can be enabled from a register of the other clock (a crossing's word held
# stable), so the register at the far end does not tell its clock
set handle [open $::env(GATE_CLOCKS) w]
puts $handle "# clock gate instance, clocks at its clock pin"
set gates 0
foreach cell [get_cells -hierarchical *] {
  if {![string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  set clocks [lsort -unique [lmap clock [get_property [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] clocks] {get_name $clock}]]
  puts $handle [join [concat [list [get_full_name $cell]] $clocks] "\t"]
  incr gates
}
close $handle
puts "check_views_ports: $corner $gates clock gates with their clocks written to $::env(GATE_CLOCKS)"
