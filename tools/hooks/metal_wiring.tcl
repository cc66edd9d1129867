# laypnr: wiring of the metal-only change after its branches are joined

set faults [check_wiring -verbose]
if {$faults} {
  error "metal_change: $faults opens, dead ends or rings in the wiring"
}
puts "metal_change: wiring checked, 0 faults"
