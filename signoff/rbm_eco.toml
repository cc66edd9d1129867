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

[frozen]
start = "build/flow/rbm_final.def"
keep = ["outline", "pins", "pin_order", "ports", "placement"]
reason = "a functional ECO removes the dead gates of the changed cones and adds their new cells and the repair's buffers; every other cell, the macros, the pins and the outline stay as routed"
