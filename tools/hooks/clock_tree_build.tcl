# laypnr: clock trees with bounds on skew and slew, and no inverters
# -max_slew is the release's aim of 50 ps, which laypnr aims at on the
# register pins as given (LPN-0154). Given the SDC's limit of 60 ps it aimed
# at 54 ps, and without the option at 46 ps by a margin of its own, which
# made the tree two levels deeper and 20 ps later.

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -no_inverters
