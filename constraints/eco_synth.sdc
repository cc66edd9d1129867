# Functional mode for the ECO's synthesis, with more setup margin on core_clk

source constraints/func.sdc

# Layout margin
# The new cones go into the room that the routed base leaves, on longer
# wires than synthesis estimates. On release 1.4's first patches synthesis
# met core_clk by 3 ps and the ECO missed setup at SS by 100.2 ps on
# sign-off's extraction. With 120 ps more the revised patches' ECO still
# missed by 32.0 ps, so the ECO's synthesis keeps 200 ps more, which it
# misses by 33 ps on its own estimate.
set_clock_uncertainty -setup 233 [get_clocks core_clk]
