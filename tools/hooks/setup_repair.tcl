# laypnr: setup repair at a higher price of speed
# The repair weighs each step's gain in period against its area. At its own
# price it can stop short of the clock on a long pick path, which the hold
# repair after it then takes below zero. At -area_per_period 10, the low
# end of what the tool gives for designs whose area counts for little, it
# takes such last steps. The stage sets setup_repair_margin.

set_opt_config -area_per_period 10
repair_timing -setup -setup_margin $setup_repair_margin
