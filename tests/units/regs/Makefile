# rbm_regs unit test: lint, build and run
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
include $(ROOT)/tools/sim.mk
# RTL_DIR and TEST_BUILD as for the test scripts (tests/rtl.sh)
RTL_DIR ?= rtl
TEST_BUILD ?= $(ROOT)/build
BUILD := $(abspath $(TEST_BUILD))/rtl_regs
RTL := $(abspath $(if $(filter /%,$(RTL_DIR)),,$(ROOT)/)$(RTL_DIR))
ifeq ($(wildcard $(RTL)/rbm_pkg.sv),)
$(error RTL_DIR $(RTL_DIR): no RTL there)
endif
ICG := $(RTL)/rbm_icg.sv $(ROOT)/tests/units/core/icg_model.sv
SOURCES := $(ICG) $(RTL)/rbm_sync.sv $(RTL)/rbm_rst_sync.sv $(RTL)/rbm_regs_ahb.sv $(RTL)/rbm_regs_core.sv $(RTL)/rbm_regs.sv
BENCH := $(ROOT)/tests/units/regs/tb_rbm_regs.sv
SEEDS := 1 2 3 4
# Threading cycles and reset length of each run: the specified case, then
# one without the margins that they give
RUNS := 260,8 0,2

.PHONY: all lint sim

all: lint sim

lint:
	$(RTL_LINT) -Wall --top-module rbm_regs $(ROOT)/tests/units/regs/lint.vlt $(ICG) $(RTL)/rbm_sync.sv $(RTL)/rbm_regs_ahb.sv $(RTL)/rbm_regs_core.sv $(RTL)/rbm_regs.sv

$(BUILD)/Vtb_rbm_regs: $(SOURCES) $(BENCH)
	$(VERILATE) $(SIM_BUILD_OPTIONS) $(SIM_TIMESCALE_PS) $(SIM_RANDOM_X) \
	  --top-module tb_rbm_regs -Mdir $(BUILD) -o Vtb_rbm_regs $(SOURCES) $(BENCH)

sim: $(BUILD)/Vtb_rbm_regs
	for run in $(RUNS); do \
	  thread=$${run%,*}; \
	  reset=$${run#*,}; \
	  for seed in $(SEEDS); do \
	    log=$(BUILD)/sim_$${seed}_$${thread}_$${reset}.log; \
	    $(BUILD)/Vtb_rbm_regs $(SIM_RANDOM_RESET_ARG)2 $(SIM_SEED_ARG)$$seed +seed=$$seed +thread=$$thread +reset=$$reset > $$log || { tail -20 $$log; exit 1; }; \
	    grep -H PASS $$log; \
	  done; \
	done
