# Implementation settings of rbm shared by the sign-off configurations

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs: the kit's views, with our own models, which overwrite the word and
# read the old word on a same-row read and write
[[macro]]
name = "fakeram_256x64"
model = ["rtl/mem/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/mem/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/mem/fakeregfile_128x64.sv"]

# Seven-layer technology, made by scripts/make_tech7
[platform]
lef = [
  "build/tech/asap7_tech_7m.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["plane_down"]
reason = "the plane-status pins are asynchronous and enter through u_plane_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
reason = "each reset pin enters its own domain through a two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_ahb.cross_req*", "u_regs.u_core.cross_ack*", "u_regs.u_core.cross_ready*"]
reason = "request and acknowledge levels of the register handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ahb.cross_index*", "u_regs.u_ahb.cross_write*", "u_regs.u_ahb.cross_wdata*", "u_regs.u_core.cross_rdata*"]
reason = "register access words, held stable from before the request rises until the acknowledge is seen, and taken only under the synchronized request or acknowledge"

# In the shift mode scan_en is left free, so that its tree is timed, and the
# functional inputs reach their port registers through the scan muxes. The
# tester changes them only inside a window after each edge, and the mode
# bounds them like asynchronous pins, so they are static there.
[[crossing]]
scheme = "static"
modes = ["shift"]
from = ["enq_valid", "enq_desc", "enq_flow", "enq_plane", "retx_req_valid", "retx_req_flow", "retx_req_plane", "retx_ready", "ack_valid", "ack_flow", "ack_psn", "free_ready", "ahb_hsel", "ahb_haddr", "ahb_htrans", "ahb_hwrite", "ahb_hsize", "ahb_hwdata", "ahb_hready"]
reason = "functional inputs, which the tester changes only from 1,000 to 3,000 ps after a rising edge of their clock (interface specification, section Scan test), as the scan check asserts on its own tester"

# Inputs that the design leaves unread
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "test_mode"]
reason = "HTRANS[0] only tells SEQ from NONSEQ, which this slave treats alike; test_mode is a port of the specification that the block does not need, because its clock gates open on scan_en and every flop resets synchronously"

# Supply feed: the [power] sources, the points at which the top level joins
# the block's M7 straps, are the block's supply-feed contract. They are
# generated from the routed DEF into signoff/rbm_feed.toml by make power-feed
# (scripts/power_feed.tcl); see "Supply feed" in doc/integration.rst.

# Scan is added by the layout and compared in functional mode
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their enable and the chains are put in after synthesis"

# Coverage
[[coverage.exclude]]
module = "rbm_relink_slot"
text = ["default: phase <= phase;"]
reason = "the relink block takes a slot's table request only while the slot asks, and a slot asks only in PH_START, PH_END and PH_SPLICE, so the default arm of the phase step is never reached"
