# Asynchronous inputs, for every mode

# The plane-status pins and the reset pins are asynchronous and enter through
# two-stage synchronizers. Each gets a zero input delay on the clock that
# samples it, so that the bound below has a start. Their wires are bounded to
# one core period, and have no hold check.
set core_async_inputs [get_ports {plane_down[*] core_rst_n}]
set fabric_async_inputs [get_ports {fabric_rst_n}]
set_input_delay 0 -clock [get_clocks core_clk] $core_async_inputs
set_input_delay 0 -clock [get_clocks fabric_clk] $fabric_async_inputs
set_max_delay 1111 -ignore_clock_latency -from [concat $core_async_inputs $fabric_async_inputs]
set_false_path -hold -from [concat $core_async_inputs $fabric_async_inputs]
