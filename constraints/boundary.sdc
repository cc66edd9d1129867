# Port drive and load, and derates, for every mode

# Drivers
# The clock ports keep the driver too. The specification's port limits give
# every input, clocks included, the top level's BUFx2, and the tree's first
# buffer must meet the clock slew limit behind it. The timing models are
# written without any driver, because a clock port's driver would add its
# delay to every arc of the model.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Loads
set_load 4 [all_outputs]
set_load 8 [get_ports {ack_ready free_valid free_handle[*]}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their arcs get the specification's
# 40% in place of the 5% above, to cover the slow corner.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.60 -cell_delay $sram_cells
set_timing_derate -late 1.40 -cell_delay $sram_cells
set_timing_derate -late 1.40 -cell_check $sram_cells
