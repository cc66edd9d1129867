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

# The released views under views/ are release 1.4's, the ECO's, which
# signoff/rbm_eco.toml compares with their rebuilt copies. Release 1.3 and
# its views are rebuilt from a clean checkout of its own commit.
