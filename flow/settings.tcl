# Layout settings, by stage

# Paths
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef build/tech/asap7_tech_7m.lef
set netlist build/synth/rbm.v
set flow_dir build/flow
if {[info exists ::env(FLOW_DIR)]} {
  set flow_dir $::env(FLOW_DIR)
}
set top rbm
set thread_count 8
if {[info exists ::env(LAYOUT_THREADS)]} {
  set thread_count $::env(LAYOUT_THREADS)
}

# Libraries at the slow corner, LVT first, and at the fast corner for hold
set lib_dir $platform_dir/lib/NLDM
set cell_lefs {}
set liberty_files {}
set fast_liberty_files {}
foreach vt {L R SL} lib_vt {LVT RVT SLVT} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  foreach process {SS FF} corner_list {liberty_files fast_liberty_files} {
    lappend $corner_list \
      $lib_dir/asap7sc7p5t_SEQ_${lib_vt}_${process}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_INVBUF_${lib_vt}_${process}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${lib_vt}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${lib_vt}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${lib_vt}_${process}_nldm_211120.lib.gz
  }
}
set macro_masters {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}
foreach macro $macro_masters {
  lappend cell_lefs $platform_dir/lef/$macro.lef
  lappend liberty_files $lib_dir/$macro.lib
  lappend fast_liberty_files $lib_dir/$macro.lib
}
set sdc_file constraints/func.sdc
set shift_sdc_file constraints/shift.sdc

# Cells that repair may not use
# The clock inverters stay out as well. Repair put them into the scan
# enable's tree, where the tree keeper and the scan check follow only
# buffers and inverters, so the tree below them was rebuffered again.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG* CKINVDC*}

# Floorplan
# Fixed outline, 3:2, with the synthesized cells and macros at 55% of the
# core and a margin of four rows. The floorplan stops if the netlist fills
# more than max_utilization of the core.
set site asap7sc7p5t
set die_width 227.772
set die_height 152.55
set core_margin 1.08
set core_width 225.612
set core_height 150.39
set utilization 0.55
set max_utilization 0.65
set site_width 0.054

# Macro rows and the central band
# Each bank is a descriptor macro mirrored to face its link macro across a
# pin channel. Banks abut back to back along the north and south edges. The
# head and tail tables stand in facing pairs at the west end of the band and
# the PSN table at its east end, pins toward the east column.
set bank_channel 10.0
set table_channel 8.0
set head_pattern *head*
set tail_pattern *tail*
set psn_pattern *psn*
# Macro rows sit on the M4 track pitch so that their pins are on track, and
# inside the core.
set macro_pitch_y 0.048
set macro_halo_x 2.16
set macro_halo_y 1.08

# Pins
# Every pin stands at a point that the floorplan computes from these
# settings and the layers' track grids, so the pins do not move with the
# netlist, placement or seed. The outline, pins and pin order change only
# with a note in the integration notes, and flow/pin_table.tsv (make
# pin-table) records them.
#
# Each group of ports takes one stretch of an edge, from begin to end in um
# along it (y on the west and east edges, x on the north and south edges).
# The south stretches lie under the west and east columns, the east one is
# centred on the band and the north one lies over the west column. A group's
# ports are listed in their order along the stretch, from its begin, each
# with its layer: a bus by its name, its bits in bit order with the lowest
# bit nearest begin, and a single pin by its name. Groups that share a
# stretch follow one another in the order listed here. In a stretch, the
# single pins (valid, ready and the like) stand between the buses at its
# middle, after the first half of the buses (rounded up), where they are
# nearest the registers that they enable; among themselves and among the
# buses, the listed order holds.
# Pins are spread evenly over their stretch: pin i of n is on the track of
# its layer nearest begin + (i + 1/2) (end - begin) / n, moved one track
# on, away from begin, while that track or a track beside it is taken by a
# pin already placed on the edge and layer. The pin placer would pack a
# group into a few microns at one end and crowd the port cells of the wide
# buses.
# The south-west stretch is cut in two at fabric_clk (x 22.428 um), the scan
# inputs west of it and the resets, test_mode and scan_en east of it,
# because no bus may enclose a clock pin.
# Layers: west and east pins on M4 or M6, north and south pins on M5. The
# enqueue, ACK and free buses keep their released layers, so that their pins
# do not move. The retransmit pins take M4, which the port buffer in the
# core reaches without a via stack. At 0.81 um apart one layer is room
# enough.
set pin_groups {
  enqueue    west  77.0  150.0 {enq_*}
  retransmit west  2.5   75.5  {retx_*}
  ack        east  60.0  92.5  {ack_*}
  free       east  60.0  92.5  {free_*}
  ahb        north 2.5   42.5  {ahb_*}
  plane      north 2.5   42.5  {plane_down*}
  reset      south 24.5  42.5  {core_rst_n fabric_rst_n}
  test       south 24.5  42.5  {test_mode scan_en}
  scan_in    south 2.5   20.5  {scan_in*}
  scan_out   south 185.0 225.5 {scan_out*}
}
set pin_order {
  enqueue    {enq_flow M4 enq_plane M6 enq_valid M4 enq_ready M4 enq_desc M6}
  retransmit {retx_desc M4 retx_plane M4 retx_flow M4 retx_valid M4 retx_ready M4 retx_last M4 retx_empty M4
              retx_req_valid M4 retx_req_ready M4 retx_req_plane M4 retx_req_flow M4}
  ack        {ack_psn M4 ack_flow M6 ack_valid M6 ack_ready M6}
  free       {free_ready M6 free_valid M6 free_handle M4}
  ahb        {ahb_haddr M5 ahb_htrans M5 ahb_hsize M5 ahb_hsel M5 ahb_hwrite M5 ahb_hready M5 ahb_hreadyout M5
              ahb_hresp M5 ahb_hwdata M5 ahb_hrdata M5}
  plane      {plane_down M5}
  reset      {core_rst_n M5 fabric_rst_n M5}
  test       {test_mode M5 scan_en M5}
  scan_in    {scan_in M5}
  scan_out   {scan_out M5}
}
set pin_layers_horizontal {M4 M6}
set pin_layer_vertical M5
# Clock pins
# core_clk enters in the middle of the channel of bank 1, so that its tree
# starts in the middle of the band. fabric_clk enters under the middle of
# the west column, below the fabric registers in the north-west corner.
# Each is on the M5 track nearest that point, and is placed first, so that
# the pins of the south stretches keep clear of its track.
set core_clock_bank 1

# Routing
set min_routing_layer M2
set max_routing_layer M7

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
# Rails on M1 and M2, a mesh of M5 and M6 that also reaches the macros' M4
# supply pins, and M7 straps that are the block's supply pins.
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
# Over the macros the M5 pairs stand at a third of the pitch, because at
# the full pitch a table macro has a single pair above it.
set macro_m5_pitch 1.8
set macro_m5_offset 0.9
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 10.8
set m6_offset 0.513
# The M7 pairs stand at 10.8 um, so that the table macros' current does not
# run far along M6 to the next pair.
set m7_width 0.544
set m7_spacing 0.64
set m7_pitch 10.8
set m7_offset 2.0

# Scan
set scan_enable_port scan_en
set core_clock_port core_clk
set fabric_clock_port fabric_clk
set core_chains 7
set scan_band 10.0
set asynchronous_ports {plane_down* core_rst_n fabric_rst_n}
# The chains' own ports, whose registers the stitching chooses after placement
set scan_port_patterns {scan_in* scan_out*}
# Chain order on the built tree (flow/scan_order.tcl)
# Flops of one clock leaf follow one another. Where a chain steps from one
# leaf to a leaf clocked more than scan_order_ascent ps later at the fast
# corner, two neighbouring groups swap if the step then goes to an earlier
# leaf and the chain grows by less than scan_order_reach um.
set scan_order_ascent 2.0
set scan_order_reach 10.0

# Placement
set placement_density 0.70
# Seed of global placement. Of seeds 1 to 3, seed 2 meets every clock aim,
# the hold cell aims and 10 ps of hold at sign-off (trials t63a to t63d in
# the run record of release 3.0). PLACEMENT_SEED overrides it for trials.
set placement_seed 2
if {[info exists ::env(PLACEMENT_SEED)]} {
  set placement_seed $::env(PLACEMENT_SEED)
}

# Spare cells
# Each group is a few gates and two flops with a tie-low cell on every input
# but the flops' clocks, for a later fix in metal alone. Synthesis keeps
# hierarchical names only on registers and clock gates, so a unit's place
# is that of its registers. Gates are RVT, as most of the netlist, and the
# flops are LVT, as every register of the block. The first flop takes the
# clock net of the unit's register nearest the group, which may be a clock
# gate's, and the second the root net of that register's clock port, so
# every group has a flop that ticks on every edge.
set spare_cells {
  NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R
  BUFx2_ASAP7_75t_R DFFHQNx1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L
}
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_pattern spare_*
# Units, each with the pattern of its instances and its count of groups.
# The table, free walker and retransmit registers spread over much of the
# die, so each of them gets two groups, and so does relink, the one
# control-heavy unit. Placement puts the descriptor and link slots of a
# crossbar bank far apart, so each slot gets a group of its own.
set spare_units {
  table   {u_table.*}   2
  free    {u_free.*}    2
  retx    {u_retx.*}    2
  regs    {u_regs.*}    1
  relink  {u_relink.*}  2
  enqueue {u_enqueue.*} 1
  alloc   {u_alloc.*}   1
  ack     {u_ack.*}     1
}
foreach bank {0 1 2 3 4 5 6 7} {
  lappend spare_units xbar${bank}_desc "u_xbar.g_kind\[0\].g_bank\[$bank\].*" 1 \
    xbar${bank}_link "u_xbar.g_kind\[1\].g_bank\[$bank\].*" 1
}

# Clock tree
# SLVT buffers cut the insertion delay, and with it what the 5% derates cost
# between branches. Clock wires are estimated on M5, where the trunks are
# routed. BUFx16f and BUFx24 drive the upper levels, and BUFx8 is left out,
# because its slow stages made the tree deeper and later.
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_wire_layer M5
# Clock gates that drive a subtree
# A gate with 2.2 fF or more of clock pins on its gated net (five flop pins
# and up) will drive a subtree, so it is sized before the tree is built
# (flow/clock_tree.tcl) and the builder balances its branch with the strong
# gate in place. The strong gate is ICGx4 in SLVT, which drives twice as
# hard as ICGx2 in RVT for a clock pin only 0.14 fF heavier.
set clock_gate_cell ICGx1_ASAP7_75t_R
set clock_gate_strong ICGx4_ASAP7_75t_SL
set clock_gate_strong_load 2.2
# Clock gates cloned by placement cluster (flow/clock_gate_clones.tcl)
# A gate whose sinks span more than this, as half the perimeter of their
# box in um, gets one copy for each group of its sinks that fits within it.
set clock_gate_clone_span 60.0
# Bounds for a tree builder that takes them
# These are the release's aims at SS (skew 65 ps, slew 50 ps) or tighter,
# never the constraints' limits, so that a tree built to them leaves the
# limits their room. Slew is asked 5 ps under its aim, because the builder
# meets it at the register pins alone and the nets above them read a few ps
# more routed. The builder takes no bound on insertion, which the clock
# check holds to its aim of 290 ps.
set clock_max_skew 15
set clock_max_slew 45
# A tree buffer that drives other tree buffers over more than this many um
# moves into the bounding box of their pins (flow/clock_trunks.tcl). Clock
# buffer inputs at the end of branches of 70 um or less stay under the slew
# aim at SS, and longer branches from one buffer can pass the 60 ps limit.
set clock_trunk_reach 70
set sram_clock_pins {clk wclk rclk}
# The flow's own buffer before each SRAM clock pin, for a layout tool whose
# hooks do not leave the pins to its tree builder (flow/clock_tree.tcl)
set sram_clock_buffer BUFx8_ASAP7_75t_SL
set sram_clock_buffer_gap 1.0
# SRAM clock gates a level up the built tree (flow/sram_clock.tcl), in ps
# at SS on the estimated wires. A macro clock pin may come at most
# sram_clock_span ahead of the latest register, which the clock check bounds
# on the routed design as the SRAM pins' lead. A net that takes gates may
# end at sram_clock_slew, 5 ps under the slew aim, or at its own slew before
# if that is higher.
set sram_clock_span 48
set sram_clock_slew 45

# Repair after the tree
set port_buffer BUFx2_ASAP7_75t_L
# Hold delay cells
# The SRAM inputs ask for 50 ps of hold at every corner. Hold repair may
# take the kit's HB delay cells, which give about twice a buffer's delay for
# their area at FF, and every other repair keeps them barred.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set setup_margin 5
# Every stage that repairs hold, not only the routed repair, takes it to
# the 10 ps that the top level needs, and the routed repair 1 ps more
# (routed_hold_margin below).
set hold_margin 10

# Routing
# Each threshold voltage has its own fillers, which continue its implant.
set filler_cells {}
foreach vt {L R SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Repair on the routed design
# Margins of the timing repair on the extracted wires. Hold keeps 10 ps in
# hand for the top level, whose flat timing can read hold inside a block 4
# to 6 ps worse than the block's own, and 1 ps more, because the flow's
# extraction reads the worst hold path at FF, a scan shift path, slightly
# better than sign-off's. Setup aims at 45 ps, because what detailed
# routing takes or gives varies by 15 ps between placements.
set routed_setup_margin 45
set routed_hold_margin [expr {$hold_margin + 1}]

# Stage gates
# Each stage that edits the netlist or the placement ends on stage_gate
# (flow/report_stage.tcl), which stops it before its database is written
# where the worst slack of a scene that it times is under the stage's floor,
# in ps. Setup on estimated wires is held to 0 only. The hold repair after
# the tree and after global routing spends setup at the 70% that the layout
# now fills, and in the trial of commit 4a0c0d4 it left 4.3 ps after the
# tree, under its own margin, where the routed repair still reached 50.1 ps,
# so a floor at that margin would stop layouts that close. The routed
# repair's floor is the release target at SS in func, 5 ps under what it
# aims at. Hold is judged at the flow's margin wherever a stage repairs it.
# Placement's hold is not judged, because its clocks are ideal. Detailed
# routing repairs nothing, and its floors of 0 only stop a broken route
# before the routed repair.
set setup_floors [dict create detail_place 0 clock_tree 0 global_route 0 \
  shift_hold 0 detail_route 0 repair_routed 40 metal_change 40]
set hold_floors [dict create clock_tree $hold_margin global_route $hold_margin \
  shift_hold $hold_margin detail_route 0 repair_routed $routed_hold_margin metal_change $routed_hold_margin]

# Metal-only change
# The change routes its nets on M2 and M3 alone, so the masks of M4 and up
# keep the base's wires but for what the touched nets lose there.
set metal_layers M2-M3

# Steps that only the layout tool in use has stand in tools/hooks, one file
# a step. A stage runs such a step where the file is there, and its own plain
# step otherwise, which must give a working layout on its own. The line that
# layout_hook prints says which of the two ran. LAYOUT_HOOKS=none runs every
# stage without them, as with a layout tool that has none.
proc layout_hook {name} {
  set file tools/hooks/$name.tcl
  if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    if {$::env(LAYOUT_HOOKS) ne "none"} {
      error "hook: $name: LAYOUT_HOOKS is '$::env(LAYOUT_HOOKS)', which is neither none nor empty"
    }
    puts "hook: $name: plain step (LAYOUT_HOOKS=none)"
    return 0
  }
  if {![file exists $file]} {
    puts "hook: $name: plain step (no $file)"
    return 0
  }
  puts "hook: $name: layout tool's step ($file)"
  uplevel #0 [list source $file]
  return 1
}
