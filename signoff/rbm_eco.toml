# Sign-off configuration of the functional ECO on release 1.3's routed layout

# The ECO stage writes the names of the cells it removed into the included
# frozen_except.toml, because they follow from the patch.
include = ["signoff/rbm.limits.toml", "signoff/rbm_common.toml", "$feed", "build/eco/flow/frozen_except.toml"]
name = "rbm-eco"
design = "eco/design.json"

[vars]
feed = "signoff/rbm_feed.toml"
power_corner = "TT"

[power]
corner = "$power_corner"

[files]
synth = "build/eco/synth/rbm.v"
def = "build/eco/flow/rbm_eco.def"
gds = "build/eco/flow/rbm_eco.gds"

# Released views of release 1.4, copied from the ECO's build by make
# release-views-eco
[[rebuilt]]
committed = "views/rbm.lef"
built = "build/eco/flow/views/rbm.lef"

[[rebuilt]]
committed = "views/rbm_slow.lib"
built = "build/eco/flow/views/rbm_slow.lib"

[[rebuilt]]
committed = "views/rbm_fast.lib"
built = "build/eco/flow/views/rbm_fast.lib"

[frozen]
start = "build/flow/rbm_final.def"
keep = ["outline", "pins", "pin_order", "ports", "placement"]
reason = "a functional ECO removes the dead gates of the changed cones and adds their new cells and the repair's buffers; every other cell, the macros, the pins and the outline stay as routed"

# Release 1.4's fixes, measured by the bench's fill run. Each requester
# takes at least 45 of the 100 reads at a shared bank, and the ACK behind
# another flow's refill gives its first handle within the 8 cycles of a quiet
# ACK (FIGURE quiet_first_handle 8 in the same run on both RTLs, and the
# interface specification's bound with no other traffic).
[[goal]]
figure = "bench_turn_free_reads"
min = 45

[[goal]]
figure = "bench_turn_retx_reads"
min = 45

[[goal]]
figure = "bench_other_flow_first_handle"
max = 8
