# Sign-off configuration of rbm, following the implementation

include = ["signoff/rbm.limits.toml", "signoff/rbm_common.toml", "$feed"]
design = "design.json"

# The supply-feed contract's points, a generated file: the ends of the M7
# straps, the only places where a seven-layer top level can join them. A
# study of another feed passes its own file with -D feed=FILE.
[vars]
feed = "signoff/rbm_feed.toml"
power_corner = "TT"

# Workload power at TT, or at FF with -D power_corner=FF
[power]
corner = "$power_corner"

[files]
synth = "build/synth/rbm.v"
def = "build/flow/rbm_final.def"
gds = "build/flow/rbm_final.gds"

# Released views, compared with their rebuilt copies

[[rebuilt]]
committed = "views/rbm.lef"
built = "build/flow/views/rbm.lef"

[[rebuilt]]
committed = "views/rbm_slow.lib"
built = "build/flow/views/rbm_slow.lib"

[[rebuilt]]
committed = "views/rbm_fast.lib"
built = "build/flow/views/rbm_fast.lib"

[[rebuilt]]
committed = "views/rbm_func.sdc"
built = "build/flow/views/rbm_func.sdc"

[[rebuilt]]
committed = "views/rbm_shift.sdc"
built = "build/flow/views/rbm_shift.sdc"

[[rebuilt]]
committed = "views/rbm_slow_reference.txt"
built = "build/flow/views/rbm_slow_reference.txt"

[[rebuilt]]
committed = "views/rbm_fast_reference.txt"
built = "build/flow/views/rbm_fast_reference.txt"

# Crossbar turn and per-flow wait, in the bench's fill run. Each requester
# takes at least 45 of the 100 reads at a shared bank, and the ACK behind
# another flow's refill gives its first handle within the 8 cycles of a
# quiet ACK (Kurume-RBM interface specification, section ACK and free).
[[goal]]
figure = "bench_turn_free_reads"
min = 45

[[goal]]
figure = "bench_turn_retx_reads"
min = 45

[[goal]]
figure = "bench_other_flow_first_handle"
max = 8

# One transfer a cycle on each port also when every enqueue and every
# acknowledged flow use one table lane, in the bench's order run
# (Kurume-RBM interface specification, section Throughput)
[[goal]]
figure = "bench_rate_lane_enq_cycles"
max = 4128

[[goal]]
figure = "bench_rate_lane_free_cycles"
max = 4128

[[goal]]
figure = "bench_rate_lane_retx_cycles"
max = 4128

