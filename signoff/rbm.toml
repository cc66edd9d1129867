# Sign-off configuration of rbm, following the implementation

include = ["signoff/rbm.limits.toml", "signoff/rbm_common.toml", "$feed"]
design = "design.json"

# The supply-feed contract's points, a generated file. A study of another
# feed passes its own file with -D feed=FILE.
[vars]
feed = "signoff/rbm_feed.toml"
power_corner = "TT"

# Workload power at the typical corner; -D power_corner=FF gives the fast
# corner's for the README
[power]
corner = "$power_corner"

# Release 2.1 is a metal-only change of release 2.0: the released layout is
# release 2.0's routed database, rebuilt from its commit (make base), with
# spare cells wired in by eco/revision_id.tsv (make metal). equiv compares
# it with the new RTL's netlist.
[files]
synth = "build/synth/rbm.v"
def = "build/metal/rbm_final.def"
gds = "build/metal/rbm_final.gds"

# Everything but the masks of the change is release 2.0's. The change's nets
# run on M2 and M3 and reach their pins through V1, and the nets whose pins
# it moved lose their old wires on M1 to M4, so M5 to M7 and the vias V4 to
# V6 between them keep every shape of the base.
[frozen]
start = "build/base/src/build/flow/rbm_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7"]
reason = "release 2.1 changes metal only: the ID revision in spare cells of release 2.0's routed database"

# The released views under views/ are compared with their rebuilt copies
# (signoff/rbm_common.toml). Earlier releases and their views are rebuilt
# from a clean checkout of their own commits (doc/releases.rst).

[[rebuilt]]
committed = "views/rbm.lef"
built = "build/metal/views/rbm.lef"

[[rebuilt]]
committed = "views/rbm_slow.lib"
built = "build/metal/views/rbm_slow.lib"

[[rebuilt]]
committed = "views/rbm_fast.lib"
built = "build/metal/views/rbm_fast.lib"

# Release 1.4's fixes of the crossbar turn and the per-flow wait, measured
# by the bench's fill run. Each requester takes at least 45 of the 100 reads
# at a shared bank, and the ACK behind another flow's refill gives its first
# handle within the 8 cycles of a quiet ACK (FIGURE quiet_first_handle 8 in
# the same run, and the interface specification's bound with no other
# traffic).
[[goal]]
figure = "bench_turn_free_reads"
min = 45

[[goal]]
figure = "bench_turn_retx_reads"
min = 45

[[goal]]
figure = "bench_other_flow_first_handle"
max = 8

