# Simulator for the tests and the project's own checks
tools_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Four-state runs
SIMULATE ?= $(tools_dir)/simulate

# Verilator-compatible builds and lint
VERILATE ?= $(tools_dir)/verilate
RTL_LINT ?= $(tools_dir)/lint
