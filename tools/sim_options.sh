# Simulator options of the tests' compiled builds and runs, for sh scripts
# and, through sim.mk, for makefiles

# Builds
SIM_BUILD_OPTIONS="--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style"
SIM_ONE_THREAD="--threads 1"
SIM_QUICK="-O1"
SIM_OPTIMIZED="-O2"
SIM_TIMESCALE="--timescale 1ns/1ps"
SIM_TIMESCALE_PS="--timescale 1ps/1ps"
# Four-state start: unknown registers take random values at each run
SIM_RANDOM_X="--x-initial unique --x-assign unique --no-sched-zero-delay"

# Run-time arguments, each followed by its number
SIM_SEED_ARG="+verilator+seed+"
SIM_RANDOM_RESET_ARG="+verilator+rand+reset+"
