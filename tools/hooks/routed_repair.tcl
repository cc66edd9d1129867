# laypnr: timing repair on the routed design

# Fillers out first, so that new cells find room. The repair routes the
# changed nets, extracts again and undoes a round that loses.
remove_fillers
unset_dont_use $hold_cells
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
  -extract_args $extract_args -route_args $route_args
set_dont_use $hold_cells
filler_placement $filler_cells
global_connect
puts "routed_repair: [finish_route] router markers left"
