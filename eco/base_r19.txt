# Release 2.0's routed layout as its release run r19 recorded it (commit
# 46e5803), which make metal-record holds the rebuilt base to
# r19's row of the sign-off figures (wire_length_um)
wire_um 660548
# run record "Run r19: release 2.0", tables Before and after and Clock
# trees (seed 1, the routed repair's gate)
setup_ps 47.3
hold_ps 12.3
hold_cells 1645
