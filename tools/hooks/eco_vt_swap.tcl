# laypnr: threshold swaps in place, with no new cell and no change of footprint

repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap -match_cell_footprint
