# laypnr: routing of the metal-only change's nets

# The change's nets keep to its layers, and the route runs without timing.
# Named as first nets, they had the router slide a neighbour's via on V3
# aside by a track, so they are not.
foreach net $routed_nets {
  set_net_routing -layers $metal_layers [$net getName]
}
global_route -end_incremental
detailed_route -no_timing {*}$route_args
