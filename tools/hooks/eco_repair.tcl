# laypnr: timing repair of the ECO that moves no placed cell

# Without -skip_cell_moves the repair shifts cells along late paths, and
# without -skip_placing_again it places a crowded die again; both moved base
# cells, which the frozen placement forbids.
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_placing_again
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves -skip_placing_again
set_dont_use $hold_cells
