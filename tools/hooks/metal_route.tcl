# laypnr: routing of the metal-only change's nets

# The touched nets keep to the change's layers and are routed first and
# without timing, in which case the router has them shun their neighbours
# rather than move them.
foreach net $touched_nets {
  set_net_routing -layers $metal_layers [$net getName]
}
global_route -end_incremental
detailed_route -no_timing -first_nets [lmap net $touched_nets {$net getName}] {*}$route_args
