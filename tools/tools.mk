# Tools behind each step of the Makefile

SYNTHESIS := gatesyn tools/synth.tcl
LAYOUT := tools/layout
EQUIVALENCE := tools/equiv
SIMULATOR := poppy
include tools/sim.mk
