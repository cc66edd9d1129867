# Scan shift mode, in ps and fF

# The budgets count from the mean clock arrival, by the sign-off command's
# own procedure. Without it the block's resolved constraints are
# views/rbm_func.sdc and views/rbm_shift.sdc.
if {![info exists ::env(SIGNOFF_SDC_PROCS)] || ![file readable $::env(SIGNOFF_SDC_PROCS)]} {
  error "rbm constraints: SIGNOFF_SDC_PROCS must name the sign-off command's SDC procedures (sdc.tcl beside the installed signoff command); to time the released block without them, read views/rbm_func.sdc or views/rbm_shift.sdc"
}

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 67 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 67 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# The tester runs both clocks at the shift period with their rising edges
# together (Kurume-RBM interface specification, section Scan test), and a
# capture loads every flop from its functional input. The paths between the
# clocks are therefore synchronous here and keep their setup and hold checks.

# Clock network slew
set_max_transition 60 -clock_path [all_clocks]

# test_mode reaches no cell: the clock gates open on scan_en, and every flop
# resets synchronously. It is held at 1, as the tester drives it.
set_case_analysis 1 [get_ports test_mode]

source constraints/boundary.sdc
source $::env(SIGNOFF_SDC_PROCS)

# Scan ports: chains 0 to 6 shift on core_clk, chain 7 on fabric_clk
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 3000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 3000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fabric_outside -max 3000 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_outside -max 3000 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[7]}]

# Scan enable
# scan_en is free here rather than held at 1, so that its buffer tree is
# timed into every scan flop and clock gate. The specification gives it no
# budget, so it is bounded like the asynchronous pins, to one core period from
# a zero delay. It has no hold check because the tester changes it only 1,000
# to 3,000 ps after a rising edge of both clocks, later than any clock arrival
# plus hold time (Kurume-RBM interface specification, section Scan test). The
# scan shift check asserts that rule on its tester (scan_en_after,
# scan_en_before). The functional paths that it leaves open are timed at the
# shift period.
set_input_delay 0 -clock [get_clocks core_clk] [get_ports scan_en]
set_max_delay 1111 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# Functional ports
# While the chains shift, every flop loads from its scan input. The
# specification gives these ports no budget in this mode, so they are bounded
# like asynchronous pins, to one core period from a zero delay on their clock.
# They have no hold check because the tester changes the inputs only 1,000 to
# 3,000 ps after a rising edge of their clock and strobes the outputs only
# from 7,500 ps after an edge to 500 ps before the next, while no output moves
# before that edge (Kurume-RBM interface specification, section Scan test).
# The scan shift check asserts both rules on its tester (core_inputs_after,
# ahb_inputs_after, strobe_before, and their pairs).
set core_inputs [get_ports {enq_valid enq_desc[*] enq_flow[*] enq_plane[*] retx_req_valid retx_req_flow[*] retx_req_plane[*] retx_ready ack_valid ack_flow[*] ack_psn[*] free_ready}]
set core_outputs [get_ports {enq_ready retx_req_ready retx_valid retx_desc[*] retx_flow[*] retx_plane[*] retx_last retx_empty ack_ready free_valid free_handle[*]}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay 0 -clock [get_clocks core_clk] $core_inputs
set_output_delay 0 -clock [get_clocks core_clk] $core_outputs
set_input_delay 0 -clock [get_clocks fabric_clk] $ahb_inputs
set_output_delay 0 -clock [get_clocks fabric_clk] $ahb_outputs
set_max_delay 1111 -ignore_clock_latency -from [concat $core_inputs $ahb_inputs]
set_max_delay 1111 -ignore_clock_latency -to [concat $core_outputs $ahb_outputs]
set_false_path -hold -from [concat $core_inputs $ahb_inputs]
set_false_path -hold -to [concat $core_outputs $ahb_outputs]

source constraints/crossings.sdc
