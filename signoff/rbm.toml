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

[files]
synth = "build/synth/rbm.v"
def = "build/flow/rbm_final.def"
gds = "build/flow/rbm_final.gds"

# Released views, copied from the build by make release-views
[[rebuilt]]
committed = "views/rbm.lef"
built = "build/flow/views/rbm.lef"

[[rebuilt]]
committed = "views/rbm_slow.lib"
built = "build/flow/views/rbm_slow.lib"

[[rebuilt]]
committed = "views/rbm_fast.lib"
built = "build/flow/views/rbm_fast.lib"
