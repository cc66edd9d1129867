# Sign-off configuration of a metal-only change of rbm, for its frozen check

include = ["signoff/rbm.limits.toml", "signoff/rbm_common.toml"]
design = "design.json"

# The stage's DEF and its base's, by default make's metal folder and the
# rebuilt release 2.0. A trial passes its own with -D metal_def=FILE, and a
# change on release 3.0 its base with -D base_def=build/flow/rbm_final.def.
[vars]
metal_def = "build/metal/rbm_final.def"
metal_gds = "build/metal/rbm_final.gds"
base_def = "build/base/src/build/flow/rbm_final.def"

[files]
synth = "build/synth/rbm.v"
def = "$metal_def"
gds = "$metal_gds"

# The change routes on M2 and M3 and reaches its pins through M1, V1 and
# V2, so every layer from V3 up must keep the base's shapes.
[frozen]
start = "$base_def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
reason = "a metal-only change of a routed base, in spare cells, on M1 to M3 and V1, V2"
