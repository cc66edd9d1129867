# Sign-off configuration of rbm, following the implementation

include = ["signoff/rbm.limits.toml", "signoff/rbm_common.toml"]
design = "design.json"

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
