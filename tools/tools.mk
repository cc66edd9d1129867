# Tools behind each step of the Makefile

SYNTHESIS := gatesyn tools/synth.tcl
LAYOUT := laypnr -exit
EQUIVALENCE := tools/equiv
SIMULATOR := poppy
include tools/sim.mk
