# Simulator for the tests and the project's own checks
tools_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Four-state runs
SIMULATE ?= $(tools_dir)/simulate

# Verilator-compatible builds and lint
VERILATE ?= $(tools_dir)/verilate
RTL_LINT ?= $(tools_dir)/lint

# Build and run options, from the file that the tests' scripts read
SIM_OPTIONS ?= $(tools_dir)/sim_options.sh
sim_option = $(shell . $(SIM_OPTIONS) && echo "$$$(1)")
SIM_BUILD_OPTIONS := $(call sim_option,SIM_BUILD_OPTIONS)
SIM_TIMESCALE_PS := $(call sim_option,SIM_TIMESCALE_PS)
SIM_RANDOM_X := $(call sim_option,SIM_RANDOM_X)
SIM_SEED_ARG := $(call sim_option,SIM_SEED_ARG)
SIM_RANDOM_RESET_ARG := $(call sim_option,SIM_RANDOM_RESET_ARG)
