# Relink engine unit test: lint, build and run
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
include $(ROOT)/tools/sim.mk
# RTL_DIR and TEST_BUILD as for the test scripts (tests/rtl.sh)
RTL_DIR ?= rtl
TEST_BUILD ?= $(ROOT)/build
BUILD := $(abspath $(TEST_BUILD))/rtl_relink
RTL := $(abspath $(if $(filter /%,$(RTL_DIR)),,$(ROOT)/)$(RTL_DIR))
ifeq ($(wildcard $(RTL)/rbm_pkg.sv),)
$(error RTL_DIR $(RTL_DIR): no RTL there)
endif
HERE := $(ROOT)/tests/units/relink
SOURCES := $(RTL)/rbm_pkg.sv $(RTL)/rbm_icg.sv $(ROOT)/tests/units/core/icg_model.sv $(RTL)/rbm_relink_slot.sv $(RTL)/rbm_relink.sv
BENCH := $(HERE)/tb_relink.sv
SEEDS := 1 2 3 4

.PHONY: all lint sim

all: lint sim

lint:
	$(RTL_LINT) -Wall --top-module rbm_relink $(HERE)/lint.vlt $(SOURCES)

$(BUILD)/sim/Vtb_relink: $(SOURCES) $(BENCH)
	@mkdir -p $(BUILD)
	$(VERILATE) $(SIM_BUILD_OPTIONS) --top-module tb_relink \
	  -Mdir $(BUILD)/sim -o Vtb_relink $(SOURCES) $(BENCH)

sim: $(BUILD)/sim/Vtb_relink
	for seed in $(SEEDS); do \
	  $(BUILD)/sim/Vtb_relink $(SIM_SEED_ARG)$$seed > $(BUILD)/sim_$$seed.log || { tail -20 $(BUILD)/sim_$$seed.log; exit 1; }; \
	  grep -q "^PASS" $(BUILD)/sim_$$seed.log || { tail -20 $(BUILD)/sim_$$seed.log; exit 1; }; \
	  grep -H "workload: relink_cycles\|^PASS" $(BUILD)/sim_$$seed.log; \
	done
