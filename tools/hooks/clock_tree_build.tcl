# laypnr: clock trees with bounds on skew and slew, and no inverters
# -max_slew is aimed at on the register pins, 54 ps for 60 ps. Without it the
# builder aims below the SDC's clock-path limit by a margin of its own (46 ps
# for 60 ps), which made the tree two levels deeper and 20 ps later.

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -no_inverters
