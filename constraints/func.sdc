# Functional mode, in ps and fF

# The budgets count from the mean clock arrival, by the sign-off command's
# own procedure. Without it the block's resolved constraints are
# views/rbm_func.sdc and views/rbm_shift.sdc.
if {![info exists ::env(SIGNOFF_SDC_PROCS)] || ![file readable $::env(SIGNOFF_SDC_PROCS)]} {
  error "rbm constraints: SIGNOFF_SDC_PROCS must name the sign-off command's SDC procedures (sdc.tcl beside the installed signoff command); to time the released block without them, read views/rbm_func.sdc or views/rbm_shift.sdc"
}

# Clocks
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fabric_clk -period 2222 [get_ports fabric_clk]
set_clock_uncertainty -setup 67 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# Crossings between the clocks
# In operation the core and fabric clocks are asynchronous. Control and
# status cross through a request and acknowledge handshake over two-stage
# synchronizers, with the data held stable, so each path gets one core period
# to settle and no hold check. In scan test the two clocks are synchronous,
# and the shift mode times these paths like any other.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Clock network slew
set_max_transition 60 -clock_path [all_clocks]

# Scan is off
# scan_en holds the chains and the clock gates' test enables inactive, and
# its buffer tree is timed in the shift mode. test_mode reaches no cell,
# because the clock gates open on scan_en and every flop resets
# synchronously. It is held at 0, as the interface asks.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/boundary.sdc
source $::env(SIGNOFF_SDC_PROCS)

# West edge: enqueue and retransmit on core_clk
set west_inputs [get_ports {enq_valid enq_desc[*] enq_flow[*] enq_plane[*] retx_req_valid retx_req_flow[*] retx_req_plane[*] retx_ready}]
set west_outputs [get_ports {enq_ready retx_req_ready retx_valid retx_desc[*] retx_flow[*] retx_plane[*] retx_last retx_empty}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 390 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 390 $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# East edge: ACK and payload free on core_clk
set east_inputs [get_ports {ack_valid ack_flow[*] ack_psn[*] free_ready}]
set east_outputs [get_ports {ack_ready free_valid free_handle[*]}]
set_input_delay {*}$core_outside -max 555 $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set_output_delay {*}$core_outside -max 555 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# North edge: AHB-Lite on fabric_clk
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set fabric_outside [at_mean_arrival fabric_clk]
set_input_delay {*}$fabric_outside -max 1000 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1000 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# South edge: scan ports
# The chains only shift while scan_en is high, and it is held low here. The
# specification gives these ports no budget in this mode, so they are bounded
# like asynchronous pins instead, to one core period from a zero delay on
# their chain's clock. They have no hold check. A scan input reaches only the
# deselected scan input of its chain's first flop, so it may change at any
# time, and nothing reads scan_out in functional use (Kurume-RBM interface
# specification, section Scan test). The scan shift check backs the input
# side: after 64 cycles with scan_en low and the scan inputs toggled 1 ps
# around every edge, each flop matches a twin whose scan inputs stayed still
# (twin_outputs). The output side rests on the top level alone.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay 0 -clock [get_clocks core_clk] $core_scan_in
set_output_delay 0 -clock [get_clocks core_clk] $core_scan_out
set_input_delay 0 -clock [get_clocks fabric_clk] [get_ports {scan_in[7]}]
set_output_delay 0 -clock [get_clocks fabric_clk] [get_ports {scan_out[7]}]
set_max_delay 1111 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 1111 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

source constraints/crossings.sdc
