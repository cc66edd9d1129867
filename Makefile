# Kurume-RBM build: synthesis, seven-layer technology, layout to placement and checks

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow

DESIGN ?= design.json
TOP := rbm
SIGNOFF_CONFIG := signoff/rbm.toml

BUILD := build
TECH_DIR := $(BUILD)/tech
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow

TECH_LEF := $(TECH_DIR)/asap7_tech_7m.lef
NETLIST := $(SYNTH_DIR)/rbm.v
PLACED_DEF := $(FLOW_DIR)/rbm_placed.def
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))' 2>/dev/null)
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/settings.tcl flow/load.tcl flow/rc.tcl $(CONSTRAINTS)

.PHONY: all test tech synth floorplan place picture early check-floorplan equiv bench model signoff clean-flow

all: place

# What CI runs
test: bench synth place early check-floorplan equiv

# Seven-layer technology
tech: $(TECH_DIR)/check.log

$(TECH_LEF): scripts/make_tech7
	scripts/make_tech7 $(TECH_DIR)

$(TECH_DIR)/check.log: $(TECH_LEF) scripts/check_tech7.tcl
	openroad -no_init -exit scripts/check_tech7.tcl > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	@if grep -E 'WARNING|ERROR' $@.tmp; then echo "tech: the derived LEF reads with warnings"; exit 1; fi
	@grep check_tech7 $@.tmp
	mv $@.tmp $@

# Synthesis
synth: $(NETLIST)

$(SYNTH_DIR)/sources.f: $(DESIGN) scripts/design_files FORCE
	@scripts/design_files $(DESIGN) $(SYNTH_DIR)

FORCE:

$(NETLIST): $(SYNTH_DIR)/sources.f $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl $(TECH_LEF)
	@start=$$(date +%s); \
	$(SYNTHESIS) $(TOP) $(SYNTH_DIR)/sources.f $(SYNTH_DIR)/include.f constraints/func.sdc $(SYNTH_DIR) $(TECH_LEF) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }; \
	echo "synth: $$(( $$(date +%s) - start )) s"
	@sed 's/^/synth: /' $(SYNTH_DIR)/cell_count.txt | tr '\n' ' '; echo

# Layout stages, each saving its database in $(FLOW_DIR)
define layout_stage
	@mkdir -p $(FLOW_DIR)
	@start=$$(date +%s); \
	$(LAYOUT) $(1) > $(FLOW_DIR)/$(2).log 2>&1 || { tail -30 $(FLOW_DIR)/$(2).log; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s"
endef

floorplan: $(FLOW_DIR)/1_floorplan.odb

$(FLOW_DIR)/1_floorplan.odb: $(NETLIST) $(TECH_LEF) flow/floorplan.tcl flow/pins.tcl $(FLOW_COMMON)
	$(call layout_stage,flow/floorplan.tcl,1_floorplan)

$(FLOW_DIR)/2_scan.odb: $(FLOW_DIR)/1_floorplan.odb flow/scan_insert.tcl
	$(call layout_stage,flow/scan_insert.tcl,2_scan)

$(FLOW_DIR)/3_global.odb: $(FLOW_DIR)/2_scan.odb flow/global_place.tcl
	$(call layout_stage,flow/global_place.tcl,3_global)

$(FLOW_DIR)/4_stitched.odb: $(FLOW_DIR)/3_global.odb flow/scan_stitch.tcl
	$(call layout_stage,flow/scan_stitch.tcl,4_stitched)
	@grep '^scan:' $(FLOW_DIR)/4_stitched.log | tr '\n' ' '; echo

$(FLOW_DIR)/5_placed.odb $(PLACED_DEF): $(FLOW_DIR)/4_stitched.odb flow/detail_place.tcl
	$(call layout_stage,flow/detail_place.tcl,5_placed)

$(FLOW_DIR)/reports/placed.log: $(FLOW_DIR)/5_placed.odb flow/report_placed.tcl
	$(call layout_stage,flow/report_placed.tcl,report_placed)
	@mkdir -p $(FLOW_DIR)/reports
	grep -E '^placed:|utilization|GRT-9011|^Total ' $(FLOW_DIR)/report_placed.log | tee $@

place: $(PLACED_DEF) $(FLOW_DIR)/reports/placed.log

picture: runs/placed.png

runs/placed.png: $(PLACED_DEF) flow/picture.tcl
	@mkdir -p runs
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(FLOW_DIR)/placed_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || { tail $(FLOW_DIR)/picture.log; exit 1; }
	scripts/png_palette $(FLOW_DIR)/placed_full.png $@ 4

# Checks on the placed design
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j 8 --early $(PLACED_DEF)

check-floorplan: $(PLACED_DEF)
	openroad -no_init -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan.log 2>&1 || { cat $(FLOW_DIR)/check_floorplan.log; exit 1; }
	@grep '^check_floorplan' $(FLOW_DIR)/check_floorplan.log

$(FLOW_DIR)/rbm_placed_equiv.v: $(FLOW_DIR)/5_placed.odb flow/write_netlist.tcl
	$(call layout_stage,flow/write_netlist.tcl,write_netlist)

equiv: $(FLOW_DIR)/rbm_placed_equiv.v $(SYNTH_DIR)/sources.f
	$(EQUIVALENCE) $(SYNTH_DIR)/sources.f $(FLOW_DIR)/rbm_placed_equiv.v $(BUILD)/equiv $(SYNTH_DIR)/hints

# Testbench through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) -j 4 --only lock,design,bench --out $(BUILD)/signoff/bench

# Protocol models
ifneq ($(wildcard murphi/model.mk),)
include murphi/model.mk
else
model:
	@echo "model: murphi/model.mk is not in this checkout"
	@exit 1
endif

# Full sign-off needs clock tree, routing and the GDS, which this flow does not build yet
signoff:
	@echo "signoff: the flow stops at placement; clock tree, routing and GDS are not built yet"
	@exit 1

clean-flow:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.log $(FLOW_DIR)/reports
