# laypnr: repair on the ECO's routed wires, which moves no placed cell

# The routed repair routes the nets it changed, extracts again and undoes a
# round that loses, so hold is judged on the wires that stay. Its further
# rounds move late long nets to faster layers and take up narrow misses.
unset_dont_use $hold_cells
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -more_rounds \
  -extract_args $extract_args -route_args $route_args \
  -repair_args {-skip_cell_moves -skip_placing_again} -hold_args {-skip_cell_moves -skip_placing_again}
set_dont_use $hold_cells
puts "eco_routed_repair: [finish_route] router markers left"
