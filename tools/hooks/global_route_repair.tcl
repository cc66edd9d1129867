# laypnr: setup repair on the global routes at a higher price of speed
# The repair weighs each step's gain in period against its area. At its own
# price it can stop a fraction of a ps short of the clock on a long pick
# path, which the hold repair after it then takes below zero. At
# -area_per_period 10, the low end of what the tool gives for designs whose
# area counts for little, it takes such last steps.

set_opt_config -area_per_period 10
repair_timing -setup -setup_margin $setup_margin
