# Kurume-RBM build: synthesis, seven-layer technology, layout to GDS and checks

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

# Installed kit and sign-off procedures
# FLOW_HOME names the installed flow, whose asap7 platform holds the kit's
# views. The SDCs source sign-off's procedures from the file that
# SIGNOFF_SDC_PROCS names, by default the one beside the installed command.
ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must name the folder of the installed flow and its platforms)
endif
export FLOW_HOME
SIGNOFF_HOME ?= $(abspath $(dir $(realpath $(shell command -v signoff)))..)
export SIGNOFF_SDC_PROCS ?= $(SIGNOFF_HOME)/sdc.tcl

DESIGN ?= design.json
TOP := rbm
SIGNOFF_CONFIG := signoff/rbm.toml

BUILD := build
TECH_DIR := $(BUILD)/tech
SYNTH_DIR := $(BUILD)/synth
export FLOW_DIR ?= $(BUILD)/flow
SIGNOFF_DIR := $(BUILD)/signoff-full
SIGNOFF_FLAGS ?=

TECH_LEF := $(TECH_DIR)/asap7_tech_7m.lef
NETLIST := $(SYNTH_DIR)/rbm.v
PLACED_DEF := $(FLOW_DIR)/rbm_placed.def
# The released layout is the whole flow's, from the RTL (make final). A
# metal-only change of a routed base writes its own into $(METAL_DIR).
FINAL_DIR := $(FLOW_DIR)
FINAL_ODB := $(FINAL_DIR)/10_final.odb
FINAL_DEF := $(FINAL_DIR)/rbm_final.def
FINAL_GDS := $(FINAL_DIR)/rbm_final.gds
METAL_DIR := $(BUILD)/metal
METAL_ODB := $(METAL_DIR)/11_metal.odb
METAL_DEF := $(METAL_DIR)/rbm_final.def
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))' 2>/dev/null)
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/settings.tcl flow/load.tcl flow/rc.tcl flow/layer_rc.tsv $(CONSTRAINTS)
FLOW_TIMING := flow/load_corners.tcl flow/report_stage.tcl
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
# Not named LAYOUT_HOOKS, which the stages read from the environment
HOOK_FILES := $(sort $(wildcard tools/hooks/*.tcl))

.PHONY: all test units peak tech synth floorplan place clock-tree route final gds views check-gds picture early check-floorplan \
  equiv equiv-final bench peak model signoff signoff-command slack clean-flow formal-xbar

all: gds views

# What CI runs. The formal proof of the crossbar (make formal-xbar, about
# 33 minutes) runs apart.
test: bench bench-banks units review peak synth place early check-floorplan check-floorplan-cases check-sdc-procs-cases equiv

# Seven-layer technology
tech: $(TECH_DIR)/check.log

$(TECH_LEF): scripts/make_tech7
	scripts/make_tech7 $(TECH_DIR)

$(TECH_DIR)/check.log: $(TECH_LEF) scripts/check_tech7.tcl
	$(LAYOUT) scripts/check_tech7.tcl > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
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

# Layout stages, each saving its database in $(FLOW_DIR), with its log
# there or in the folder that a third argument names
define layout_stage
	@mkdir -p $(or $(3),$(FLOW_DIR))
	@start=$$(date +%s); \
	$(LAYOUT) $(1) > $(or $(3),$(FLOW_DIR))/$(2).log 2>&1 || { tail -30 $(or $(3),$(FLOW_DIR))/$(2).log; exit 1; }; \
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

$(FLOW_DIR)/5_placed.odb: $(FLOW_DIR)/4_stitched.odb flow/detail_place.tcl flow/port_gates.tcl flow/spare_cells.tcl $(HOOK_FILES) flow/report_stage.tcl
	$(call layout_stage,flow/detail_place.tcl,5_placed)
	@grep -E '^(hook|detail_place_gate):|^detail_place: slow|^spare_cells: [0-9]* groups' $(FLOW_DIR)/5_placed.log

# The stage writes its DEF just after the database
$(PLACED_DEF): $(FLOW_DIR)/5_placed.odb

$(FLOW_DIR)/reports/placed.log: $(FLOW_DIR)/5_placed.odb flow/report_placed.tcl
	$(call layout_stage,flow/report_placed.tcl,report_placed)
	@mkdir -p $(FLOW_DIR)/reports
	grep -E '^placed:|utilization|GRT-9011|^Total ' $(FLOW_DIR)/report_placed.log | tee $@

place: $(PLACED_DEF) $(FLOW_DIR)/reports/placed.log

# Wire values fitted to sign-off's extraction
# flow/layer_rc.tsv gives the estimates each layer's resistance and
# capacitance, fitted to sign-off's SS parasitics of a routed layout, and
# the scale of each layer's capacitance that takes the layout tool's own
# extraction to sign-off's. make layer-rc fits it again from the routed
# layout of this build and its sign-off parasitics, or from another run's
# with LAYER_RC_DEF, LAYER_RC_ODB, LAYER_RC_SPEF and LAYER_RC_RUN. The routed
# stages extract with the kit's rules scaled by the table, written to
# RC_RULES, the path that flow/rc.tcl names.
RC_RULES := $(BUILD)/rc/rcx_patterns_fitted.rules
LAYER_RC_DEF ?= $(FINAL_DEF)
LAYER_RC_ODB ?= $(FINAL_ODB)
LAYER_RC_SPEF ?= $(SIGNOFF_DIR)/parasitics/SS.spef
LAYER_RC_RUN ?=
LAYER_RC_LAYOUT_SPEF := $(BUILD)/rc/layout_extraction.spef
.PHONY: layer-rc
ifneq ($(filter layer-rc,$(MAKECMDGOALS)),)
ifeq ($(LAYER_RC_RUN),)
$(error layer-rc: name the run that built the layout and its parasitics, as in LAYER_RC_RUN=r20)
endif
endif

layer-rc: scripts/layer_rc scripts/layer_rc_extract.tcl $(LAYER_RC_DEF) $(LAYER_RC_ODB) $(LAYER_RC_SPEF) $(TECH_LEF)
	@mkdir -p $(BUILD)/rc
	LAYER_RC_ODB=$(LAYER_RC_ODB) LAYER_RC_LAYOUT_SPEF=$(LAYER_RC_LAYOUT_SPEF) \
	  $(LAYOUT) scripts/layer_rc_extract.tcl > $(BUILD)/rc/layer_rc_extract.log 2>&1 \
	  || { tail -5 $(BUILD)/rc/layer_rc_extract.log; exit 1; }
	scripts/layer_rc fit --def $(LAYER_RC_DEF) --spef $(LAYER_RC_SPEF) --layout-spef $(LAYER_RC_LAYOUT_SPEF) \
	  --lef $(TECH_LEF) --source "run $(LAYER_RC_RUN)" \
	  --command "make layer-rc LAYER_RC_DEF=$(LAYER_RC_DEF) LAYER_RC_ODB=$(LAYER_RC_ODB) LAYER_RC_SPEF=$(LAYER_RC_SPEF) LAYER_RC_RUN='$(LAYER_RC_RUN)'" \
	  --out flow/layer_rc.tsv

# The fit on a made-up layout of known values, and on bad inputs that it
# must fail
.PHONY: check-layer-rc-cases
check-layer-rc-cases: scripts/layer_rc
	tests/cases/layer_rc.sh

$(RC_RULES): flow/layer_rc.tsv scripts/layer_rc
	@mkdir -p $(dir $@)
	scripts/layer_rc rules --table flow/layer_rc.tsv --rules $(PLATFORM_DIR)/rcx_patterns.rules --out $@

# Clock tree, routing and the timing repair on the routed wires
clock-tree: $(FLOW_DIR)/6_clock_tree.odb
route: $(FLOW_DIR)/9_routed.odb
.PHONY: repair-routed
repair-routed final: $(FLOW_DIR)/rbm_final.def

$(FLOW_DIR)/6_clock_tree.odb: $(FLOW_DIR)/5_placed.odb flow/clock_tree.tcl flow/clock_trunks.tcl flow/clock_gate_clones.tcl flow/port_gates.tcl flow/sram_clock.tcl flow/scan_order.tcl $(HOOK_FILES) $(FLOW_TIMING)
	$(call layout_stage,flow/clock_tree.tcl,6_clock_tree)
	@grep -E '^(hook|clock_trunks|sram_clock|scan_order|clock_tree(_repaired|_gate)?):' $(FLOW_DIR)/6_clock_tree.log

$(FLOW_DIR)/7_global_route.odb: $(FLOW_DIR)/6_clock_tree.odb flow/global_route.tcl $(FLOW_TIMING)
	@mkdir -p $(FLOW_DIR)/reports
	$(call layout_stage,flow/global_route.tcl,7_global_route)
	@grep -E '^global_route(_repaired|_gate)?:|GRT-9011' $(FLOW_DIR)/7_global_route.log

$(FLOW_DIR)/8_shift_hold.odb: $(FLOW_DIR)/7_global_route.odb flow/shift_hold.tcl $(FLOW_TIMING)
	$(call layout_stage,flow/shift_hold.tcl,8_shift_hold)
	@grep -E '^shift_hold(_repaired|_gate)?:' $(FLOW_DIR)/8_shift_hold.log

$(FLOW_DIR)/9_routed.odb: $(FLOW_DIR)/8_shift_hold.odb flow/detail_route.tcl $(RC_RULES) $(FLOW_TIMING)
	$(call layout_stage,flow/detail_route.tcl,9_routed)
	@grep -E '^detail_route(_gate)?:|DRT-9910|DRT-0199' $(FLOW_DIR)/9_routed.log | tail -4

$(FLOW_DIR)/10_final.odb: $(FLOW_DIR)/9_routed.odb flow/repair_routed.tcl $(RC_RULES) $(HOOK_FILES) $(FLOW_TIMING)
	$(call layout_stage,flow/repair_routed.tcl,10_repair_routed)
	@grep -E '^(hook|repair_routed|routed_repair|repair_routed_gate):' $(FLOW_DIR)/10_repair_routed.log

$(FLOW_DIR)/rbm_final.def: $(FLOW_DIR)/10_final.odb

# The routed repair's gate rerun on the built database, where it must pass
# at its floors and fail at floors above what the layout reaches (about
# 20 s, no layout step)
.PHONY: check-stage-gate-case
check-stage-gate-case:
	tests/cases/stage_gate.sh $(FLOW_DIR)/10_final.odb

# The clock check with its aims tightened below what any layout reaches,
# on the database and parasitics that make check-clocks reads, where it
# must fail on every figure by its aim and on none by its limit
.PHONY: check-clock-cases
check-clock-cases: export LAYOUT := $(LAYOUT)
check-clock-cases:
	tests/cases/clock_aims.sh $(CLOCK_DATABASE) $(CLOCK_PARASITICS)

# Longest gated clock nets of a database, the placed one unless
# GATED_DATABASE names another (the clock tree stage clones the gates of
# the longest)
GATED_DATABASE ?= $(FLOW_DIR)/5_placed.odb
.PHONY: gated-nets
gated-nets:
	GATED_DATABASE=$(GATED_DATABASE) $(LAYOUT) scripts/gated_nets.tcl | grep -E '^(gated_nets:|net_um|[0-9])' | tee $(FLOW_DIR)/gated_nets.txt

# Release 2.0's routed database, the start of the metal-only change
# The files of the release commit alone are unpacked into $(BASE_SRC) and
# built there with their own Makefile, so no later change in this checkout
# can move the base. The stamp holds the commit, and a changed BASE_COMMIT
# unpacks again. make base-record compares the rebuilt base with release
# 2.0's release run (eco/base_r19.txt).
BASE_COMMIT := 46e5803a21acf0f7cd3c55e5dd01f1b66faace12
BASE_DIR := $(BUILD)/base
BASE_SRC := $(BASE_DIR)/src
BASE_FLOW_DIR := $(BASE_SRC)/build/flow
BASE_ODB := $(BASE_FLOW_DIR)/10_final.odb
BASE_DEF := $(BASE_FLOW_DIR)/rbm_final.def
BASE_NETLIST := $(BASE_SRC)/build/synth/rbm.v
.PHONY: base base-record

$(BASE_DIR)/commit.txt: FORCE
	@mkdir -p $(BASE_DIR)
	@echo $(BASE_COMMIT) > $@.tmp
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi

$(BASE_SRC)/Makefile: $(BASE_DIR)/commit.txt
	rm -rf $(BASE_SRC)
	mkdir -p $(BASE_SRC)
	git archive --format=tar $(BASE_COMMIT) | tar -x -C $(BASE_SRC)
	@touch $@

# The base's own make, with none of this make's variables. It is not named
# as $(MAKE), so that make -n only prints it.
BASE_MAKE := $(MAKE)
$(BASE_ODB) $(BASE_DEF): $(BASE_SRC)/Makefile
	@echo "base: building release 2.0 from $(BASE_COMMIT) in $(BASE_SRC)"
	@start=$$(date +%s); \
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u FLOW_DIR -u RTL_DIR -u TEST_BUILD -u VIEW_THREADS \
	  $(BASE_MAKE) -C $(BASE_SRC) final > $(BASE_DIR)/make.log 2>&1 || { tail -30 $(BASE_DIR)/make.log; exit 1; }; \
	echo "base: $$(( $$(date +%s) - start )) s"
	@grep -E '^repair_routed_gate:' $(BASE_FLOW_DIR)/10_repair_routed.log

base: $(BASE_DEF)

# Metal-only change
# eco/revision_id.tsv moves spare cell pins of the base onto the nets that
# the new RTL needs. The stage routes only the nets whose pins it moved,
# checks that the frozen layers keep every shape of the base and ends on
# its slack gate. The new RTL's netlist is what sign-off's equiv compares
# the result with, so the stage waits for it. The base is release 2.0's
# rebuilt database unless METAL_BASE_ODB and METAL_BASE_DEF name another
# routed database and its DEF, such as release 3.0's from make final:
# make metal METAL_BASE_ODB=build/flow/10_final.odb METAL_BASE_DEF=build/flow/rbm_final.def
METAL_PATCH := eco/revision_id.tsv
METAL_BASE_ODB ?= $(BASE_ODB)
METAL_BASE_DEF ?= $(BASE_DEF)
.PHONY: metal
metal: $(METAL_DEF)

$(METAL_ODB): export METAL_BASE_ODB := $(METAL_BASE_ODB)
$(METAL_ODB): export METAL_PATCH := $(METAL_PATCH)
$(METAL_ODB): export METAL_DIR := $(METAL_DIR)
$(METAL_ODB): $(METAL_BASE_ODB) $(METAL_PATCH) $(NETLIST) flow/metal_change.tcl $(HOOK_FILES) $(FLOW_COMMON) $(FLOW_TIMING)
	@rm -f $(METAL_DIR)/rbm_frozen_failed.def
	$(call layout_stage,flow/metal_change.tcl,metal_change,$(METAL_DIR))
	@grep -E '^(hook|metal_change(_gate|_frozen)?):' $(METAL_DIR)/metal_change.log

$(METAL_DEF): $(METAL_ODB)

# The change against its base by cell, net, layer and spare cell, and on
# release 2.0's base also that base against release 2.0's release run. It
# fails where a net changed its wires but not its connections. The cases
# in tests/cases/metal_record.sh must fail it.
METAL_RECORD := $(METAL_DIR)/reports/metal_record.txt
METAL_ADDED := $(METAL_DIR)/reports/metal_added.txt
METAL_RELEASE_ARGS := $(if $(filter $(BASE_DEF),$(METAL_BASE_DEF)),--release eco/base_r19.txt --base-log $(BASE_FLOW_DIR)/10_repair_routed.log)
.PHONY: metal-record check-metal-record-cases
metal-record: $(METAL_BASE_DEF) $(METAL_DEF) scripts/metal_record eco/base_r19.txt
	@mkdir -p $(METAL_DIR)/reports
	scripts/metal_record $(METAL_RELEASE_ARGS) --added $(METAL_ADDED) $(METAL_BASE_DEF) $(METAL_DEF) | tee $(METAL_RECORD)

check-metal-record-cases: $(BASE_DEF) $(METAL_DEF) scripts/metal_record
	tests/cases/metal_record.sh $(BASE_DEF) $(METAL_DEF) $(BASE_FLOW_DIR)/10_repair_routed.log

# The stage with a plain route that climbs above M3 must stop on its frozen
# check (about a minute)
.PHONY: check-metal-frozen-case
check-metal-frozen-case: $(BASE_ODB) flow/metal_change.tcl
	tests/cases/metal_frozen.sh $(BASE_ODB)

# Hand-off views, each in a session of its own
# The SPEF view is extracted first, as sign-off extracts, and the SDC and
# Liberty views read it. The SDC of each mode is written from the routed
# design, with the budgets' reference registers resolved. The Liberty models
# read the func one, and each writes beside it the clock arrival of those
# registers at its corner and the ports whose arcs pass an SRAM.
VIEW_FILES := rbm_func.sdc rbm_shift.sdc rbm_slow.lib rbm_slow_reference.txt rbm_slow_sram_arcs.txt \
  rbm_fast.lib rbm_fast_reference.txt rbm_fast_sram_arcs.txt rbm.lef rbm.spef rbm.v rbm_lvs.v
VIEWS_DIR := $(FINAL_DIR)/views
VIEWS := $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))
# Threads of each session, which make -j runs side by side
export VIEW_THREADS ?= 2

# OpenROAD extracts the SPEF view, because the layout tool's extraction
# differs from sign-off's (the figures are in the run record Reasons behind
# the flow's settings). It cannot read the layout tool's database, so it
# reads the routed DEF.
define openroad_session
	@mkdir -p $(3)
	@start=$$(date +%s); \
	openroad -no_init -exit $(1) > $(3)/$(2).log 2>&1 || { tail -30 $(3)/$(2).log; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s"
endef

# The views of one routed block: $(call view_rules,FOLDER,DATABASE,DEF,LOGS,TARGET)
# gives the rules that write them into FOLDER from the block's DATABASE and
# DEF, each session logging into LOGS, and the released views name make
# TARGET in their first line. flow/views.tcl takes the three paths from
# VIEW_ODB, VIEW_DEF and VIEW_DIR.
define view_rules
$(1)/%: export VIEW_ODB := $(2)
$(1)/%: export VIEW_DEF := $(3)
$(1)/%: export VIEW_DIR := $(1)
$(1)/%: export VIEW_TARGET := $(5)

$(1)/rbm.spef: export VIEW := spef
$(1)/rbm.spef: $(3) $(TECH_LEF) flow/views.tcl flow/settings.tcl
	$$(call openroad_session,flow/views.tcl,views_spef,$(4))
	@grep 'RCX-0045' $(4)/views_spef.log

$(1)/rbm_func.sdc: export VIEW_MODE := func
$(1)/rbm_shift.sdc: export VIEW_MODE := shift
$(1)/rbm_func.sdc $(1)/rbm_shift.sdc: export VIEW := sdc
$(1)/rbm_%.sdc: $(1)/rbm.spef $(2) flow/views.tcl $(FLOW_COMMON) scripts/check_sdc
	$$(call layout_stage,flow/views.tcl,views_$$*_sdc,$(4))
	@scripts/check_sdc $$@

$(1)/rbm_slow.lib: export VIEW_CORNER := slow
$(1)/rbm_fast.lib: export VIEW_CORNER := fast
$(1)/rbm_%.lib: export VIEW := liberty
$(1)/rbm_%.lib: $(1)/rbm_func.sdc $(1)/rbm.spef $(2) flow/views.tcl $(FLOW_COMMON)
	$$(call layout_stage,flow/views.tcl,views_$$*,$(4))
	@grep '^views: .* pass an SRAM pin' $(4)/views_$$*.log

$(1)/rbm_%_reference.txt $(1)/rbm_%_sram_arcs.txt: $(1)/rbm_%.lib ;

$(1)/rbm.lef: export VIEW := lef
$(1)/rbm.v: export VIEW := netlist
$(1)/rbm_lvs.v: export VIEW := lvs_netlist
$(1)/rbm.lef $(1)/rbm.v $(1)/rbm_lvs.v: $(2) flow/views.tcl $(FLOW_COMMON)
	$$(call layout_stage,flow/views.tcl,views_$$(VIEW),$(4))
endef

views: $(VIEWS) gds tech
$(eval $(call view_rules,$(VIEWS_DIR),$(FINAL_ODB),$(FINAL_DEF),$(FINAL_DIR),views))

# Released views, committed under views/ and compared with the build by
# the sign-off command; make release-views copies them from the build.
RELEASED_VIEWS := rbm.lef rbm_slow.lib rbm_fast.lib rbm_func.sdc rbm_shift.sdc rbm_slow_reference.txt rbm_fast_reference.txt

.PHONY: release-views
release-views: $(addprefix $(VIEWS_DIR)/,$(RELEASED_VIEWS))
	@mkdir -p views
	cp $^ views/
	@ls -l $(addprefix views/,$(RELEASED_VIEWS))

# Read-back of the views at SS and FF against sign-off's port slacks. Under
# make signoff it waits for the sign-off run, whose slacks it compares with.
# CHECK_VIEWS_DIR names another block's views and CHECK_SIGNOFF_DIR the
# folder of the sign-off run on that block.
CHECK_VIEWS_DIR ?= $(VIEWS_DIR)
CHECK_SIGNOFF_DIR ?= $(SIGNOFF_DIR)
.PHONY: check-views
check-views: $(addprefix $(CHECK_VIEWS_DIR)/,$(VIEW_FILES)) scripts/check_views scripts/check_views.tcl
	scripts/check_views $(CHECK_VIEWS_DIR) $(CHECK_SIGNOFF_DIR) $(CLOCK_DATABASE)

check-views: | $(if $(filter signoff,$(MAKECMDGOALS)),signoff-command)

# GDS, streamed by KLayout with the seven-layer layer map
gds: $(FINAL_GDS) check-gds

$(FINAL_GDS): $(FINAL_DEF) scripts/def2gds $(TECH_LEF)
	python3 scripts/def2gds --tech $(TECH_DIR)/asap7_7m.lyt --top $(TOP) --allow-empty 'fake.*' \
	  --lef $(TECH_LEF) \
	  $(foreach vt,L R SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeregfile_128x64,--lef $(PLATFORM_DIR)/lef/$(macro).lef) \
	  $(foreach vt,L R SL,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  $(FINAL_DEF) $@ > $(FINAL_DIR)/gds.log 2>&1 || { tail $(FINAL_DIR)/gds.log; exit 1; }
	@tail -1 $(FINAL_DIR)/gds.log

# CHECK_GDS names another layout's GDS
CHECK_GDS ?= $(FINAL_GDS)
check-gds: $(CHECK_GDS) scripts/check_gds_layers
	scripts/check_gds_layers $(CHECK_GDS)

# Layer use, supply grid and pins of a routed database, for the integration
# notes. The report names the run that built it: make report-layers RUN=r12
LAYERS_DATABASE ?= $(FINAL_ODB)
LAYERS_REPORT := $(FINAL_DIR)/reports/layers.txt
.PHONY: report-layers
ifneq ($(filter report-layers,$(MAKECMDGOALS)),)
ifeq ($(RUN),)
$(error report-layers: name the run that built $(LAYERS_DATABASE), as in RUN=r12)
endif
endif

report-layers: $(LAYERS_DATABASE) scripts/report_layers.tcl
	@mkdir -p $(FINAL_DIR)/reports
	@rm -f $(LAYERS_REPORT)
	@LAYERS_DATABASE=$(LAYERS_DATABASE) LAYERS_RUN=$(RUN) LAYERS_REPORT=$(LAYERS_REPORT) \
	  $(LAYOUT) scripts/report_layers.tcl > $(FINAL_DIR)/report_layers.log 2>&1 \
	  || { grep '^report_layers:' $(FINAL_DIR)/report_layers.log || tail -5 $(FINAL_DIR)/report_layers.log; exit 1; }
	@grep '^report_layers: wrote' $(FINAL_DIR)/report_layers.log

# Supply-feed contract: sign-off's [power] sources, the two ends of every
# supply strap of the routed DEF, where they meet the die's north and south
# edges and a seven-layer top level can join them on its own M7. A study of
# a denser feed from above, which the product cannot build, gives points at
# most FEED_PITCH um apart, both ends included (make power-feed FEED_PITCH=25
# FEED_TOML=FILE, then signoff with -D feed=FILE).
FEED_PITCH ?= ends
FEED_TOML := signoff/rbm_feed.toml
.PHONY: power-feed
power-feed: $(FINAL_DEF) scripts/power_feed.tcl
	@FEED_DEF=$(FINAL_DEF) FEED_PITCH=$(FEED_PITCH) FEED_TOML=$(FEED_TOML) FEED_COMMAND="make power-feed FEED_PITCH=$(FEED_PITCH)" \
	  openroad -no_init -exit scripts/power_feed.tcl > $(FINAL_DIR)/power_feed.log 2>&1 \
	  || { grep '^power_feed:' $(FINAL_DIR)/power_feed.log || tail -5 $(FINAL_DIR)/power_feed.log; exit 1; }
	@grep '^power_feed:' $(FINAL_DIR)/power_feed.log

# The committed points must be those of the layout under sign-off, so they
# are generated again beside it and compared, header aside
.PHONY: check-power-feed
check-power-feed: $(FINAL_DEF) scripts/power_feed.tcl
	@$(MAKE) --no-print-directory power-feed FEED_TOML=$(FINAL_DIR)/rbm_feed.toml
	@if diff <(grep -v '^#' $(FEED_TOML)) <(grep -v '^#' $(FINAL_DIR)/rbm_feed.toml) > $(FINAL_DIR)/power_feed.diff; then \
	  echo "check-power-feed: $(FEED_TOML) holds the points of $(FINAL_DEF)"; \
	else \
	  echo "check-power-feed: FAIL, $(FEED_TOML) differs from the points of $(FINAL_DEF) (see $(FINAL_DIR)/power_feed.diff; make power-feed)"; \
	  exit 1; \
	fi

picture: runs/placed.png runs/routed.png

# The nets of the metal-only change, alone on M1 to M4, around the ID
# register and its spare group
METAL_NETS = $(shell awk '$$1 == "expect" || $$1 == "connect" {print $$4}' $(METAL_PATCH) | sort -u)
runs/metal_change.png: $(METAL_DEF) $(METAL_PATCH) flow/picture.tcl
	@mkdir -p runs
	PICTURE_DEF=$(METAL_DEF) PICTURE_PNG=$(METAL_DIR)/metal_change_full.png PICTURE_LAYERS="M1 M2 M3 M4" \
	  PICTURE_NETS="$(METAL_NETS)" PICTURE_AREA="15 100 65 152.55" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(METAL_DIR)/picture_metal.log 2>&1 || { tail $(METAL_DIR)/picture_metal.log; exit 1; }
	scripts/png_palette $(METAL_DIR)/metal_change_full.png $@ 4

runs/routed.png: $(FINAL_DEF) flow/picture.tcl
	@mkdir -p runs
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(FINAL_DIR)/routed_full.png PICTURE_LAYERS="M6 M7" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(FINAL_DIR)/picture_routed.log 2>&1 || { tail $(FINAL_DIR)/picture_routed.log; exit 1; }
	scripts/png_palette $(FINAL_DIR)/routed_full.png $@ 4

runs/placed.png: $(PLACED_DEF) flow/picture.tcl
	@mkdir -p runs
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(FLOW_DIR)/placed_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || { tail $(FLOW_DIR)/picture.log; exit 1; }
	scripts/png_palette $(FLOW_DIR)/placed_full.png $@ 4

# Checks on the placed design
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j 8 --early $(PLACED_DEF)

# The placed design against the floorplan, its scan chains and the committed
# pin table. PIN_TABLE names another table, FLOORPLAN_DEF another design. A
# fault that signoff/pending lists under check-floorplan with its figure is
# open and printed as such; any other fault fails (scripts/pending_faults).
PIN_TABLE ?= flow/pin_table.tsv

check-floorplan: $(PLACED_DEF)
	@status=0; \
	  PIN_TABLE=$(PIN_TABLE) $(LAYOUT) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan.log 2>&1 || status=$$?; \
	  grep '^check_floorplan' $(FLOW_DIR)/check_floorplan.log | grep -v '^check_floorplan: \(FAIL\|PASS\)' || true; \
	  scripts/pending_faults check-floorplan check_floorplan $(FLOW_DIR)/check_floorplan.log $$status \
	  || { cat $(FLOW_DIR)/check_floorplan.log; exit 1; }

# The pin table, written from the floorplan database. Its pins move only
# with a note in the integration notes (doc/integration.rst, Pins).
.PHONY: pin-table check-floorplan-cases
pin-table: $(FLOW_DIR)/1_floorplan.odb scripts/write_pin_table.tcl
	PIN_TABLE_DATABASE=$(FLOW_DIR)/1_floorplan.odb PIN_TABLE=$(PIN_TABLE) $(LAYOUT) scripts/write_pin_table.tcl \
	  > $(FLOW_DIR)/pin_table.log 2>&1 || { cat $(FLOW_DIR)/pin_table.log; exit 1; }
	@grep '^write_pin_table' $(FLOW_DIR)/pin_table.log

# Both mode SDCs without the sign-off procedures, which must stop with the
# constraints' own message
.PHONY: check-sdc-procs-cases
check-sdc-procs-cases:
	tests/cases/sdc_procs.sh

# The floorplan check on bad inputs kept in tests/cases, each of which it
# must fail as the case says
check-floorplan-cases: $(PLACED_DEF)
	tests/cases/run.sh $(PLACED_DEF)
	tests/cases/pending_faults.sh

# Spare groups of the routed design: place, cells and flop clocks, as the
# plan's spare table (reports/spare_table.rst). SPARE_DEF names another
# DEF. The table's bad inputs are in tests/cases/spare_table.sh, each of
# which must fail it.
SPARE_DEF ?= $(FINAL_DEF)
.PHONY: spare-table check-spare-table-cases
spare-table: scripts/spare_table.tcl
	@mkdir -p $(FLOW_DIR)/reports
	@SPARE_DEF=$(SPARE_DEF) SPARE_TABLE=$(FLOW_DIR)/reports/spare_table.rst $(LAYOUT) scripts/spare_table.tcl \
	  > $(FLOW_DIR)/reports/spare_table.log 2>&1 \
	  || { grep '^spare_table: FAIL' $(FLOW_DIR)/reports/spare_table.log || tail -5 $(FLOW_DIR)/reports/spare_table.log; exit 1; }
	@cat $(FLOW_DIR)/reports/spare_table.rst
	@grep '^spare_table: [0-9]* groups\|^spare_table: PASS' $(FLOW_DIR)/reports/spare_table.log

check-spare-table-cases: scripts/spare_table.tcl
	tests/cases/spare_table.sh $(SPARE_DEF)

# The free walker's worst hop path on the placed design, ideal clocks
# (reports/free_path.rpt), with its gates and full adders
.PHONY: free-path
free-path: scripts/report_free_path.tcl
	@$(LAYOUT) scripts/report_free_path.tcl > $(FLOW_DIR)/free_path.log 2>&1 || { tail -5 $(FLOW_DIR)/free_path.log; exit 1; }
	@grep '^free_path:' $(FLOW_DIR)/free_path.log

# Hold delay cells of a database, by the kind of endpoint that each pads.
# HOLD_DATABASE names another database. The count's bad inputs are in
# tests/cases/hold_cells.sh, each of which must fail it.
HOLD_DATABASE ?= $(FINAL_ODB)
.PHONY: hold-cells check-hold-cells-cases
hold-cells: scripts/count_hold_cells.tcl
	@mkdir -p $(BUILD)/checks
	@HOLD_DATABASE=$(HOLD_DATABASE) $(LAYOUT) scripts/count_hold_cells.tcl > $(BUILD)/checks/hold_cells.log 2>&1 \
	  || { grep '^count_hold_cells:' $(BUILD)/checks/hold_cells.log || tail -5 $(BUILD)/checks/hold_cells.log; exit 1; }
	@grep '^count_hold_cells:' $(BUILD)/checks/hold_cells.log

check-hold-cells-cases: $(FLOW_DIR)/5_placed.odb scripts/count_hold_cells.tcl
	tests/cases/hold_cells.sh $(FLOW_DIR)/5_placed.odb

$(FLOW_DIR)/rbm_placed_equiv.v: $(FLOW_DIR)/5_placed.odb flow/write_netlist.tcl
	$(call layout_stage,flow/write_netlist.tcl,write_netlist)

$(FINAL_DIR)/rbm_final_equiv.v: export NETLIST_DATABASE := $(FINAL_ODB)
$(FINAL_DIR)/rbm_final_equiv.v: export NETLIST_FILE := $(FINAL_DIR)/rbm_final_equiv.v
$(FINAL_DIR)/rbm_final_equiv.v: $(FINAL_ODB) flow/write_netlist.tcl
	$(call layout_stage,flow/write_netlist.tcl,write_final_netlist,$(FINAL_DIR))

equiv: $(FLOW_DIR)/rbm_placed_equiv.v $(SYNTH_DIR)/sources.f
	$(EQUIVALENCE) $(SYNTH_DIR)/sources.f $(FLOW_DIR)/rbm_placed_equiv.v $(BUILD)/equiv $(SYNTH_DIR)/hints

# The fold of the clock gate clones in the routed netlist for the
# equivalence check, on two spoilt copies of the database, each of which
# must stop it
.PHONY: check-clone-fold-cases
check-clone-fold-cases: $(FINAL_ODB) flow/write_netlist.tcl
	tests/cases/clone_fold.sh $(FINAL_ODB)

# The released netlist against the RTL; its verdict is kept for the report
# excerpt
equiv-final: $(FINAL_DIR)/rbm_final_equiv.v $(SYNTH_DIR)/sources.f
	$(EQUIVALENCE) $(SYNTH_DIR)/sources.f $(FINAL_DIR)/rbm_final_equiv.v $(BUILD)/equiv-final $(SYNTH_DIR)/hints \
	  | tee $(BUILD)/equiv-final.log

# Testbench, coverage and mutants through the sign-off command, 8 jobs at a
# time: release 3.3's mutant draw takes 926 s at 4 jobs, most of CI's time
bench:
	signoff run $(SIGNOFF_CONFIG) -j 8 --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench

# Unit tests of the RTL, the ACK margin cases and the completion queue test.
# A margin case joins its plusargs with commas. RTL_DIR names the RTL and
# TEST_BUILD the folder of the tests' builds and logs. The crossbar test
# runs once more with 1.2 million random cycles (about 75 s), and then on
# four bad inputs, each of which it must fail (tests/cases/xbar_clear.sh).
MARGIN_CASES := +walks=1 +walks=2 +gap=1 +replay +walks=2,+gap=1 +replay,+walks=2
RTL_DIR ?= rtl
TEST_BUILD ?= $(BUILD)
CORE_UNITS ?= table xbar core alloc ack
LONG_XBAR ?= 1
export RTL_DIR
export TEST_BUILD := $(abspath $(TEST_BUILD))
.PHONY: review
units:
	@mkdir -p $(TEST_BUILD)
	@echo "units: RTL in $(RTL_DIR)"
	@for name in $(CORE_UNITS); do \
	  log=$(TEST_BUILD)/units_$$(echo $$name | tr / _).log; \
	  tests/units/core/run.sh $$name > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep -v '^- ' $$log | tail -n 1; \
	done
	@if [ -n "$(LONG_XBAR)" ]; then \
	  log=$(TEST_BUILD)/units_xbar_long.log; \
	  tests/units/core/run.sh xbar +cycles=400000 > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep '^wait bound: ' $$log; grep -v '^- ' $$log | tail -n 1; \
	fi
	tests/cases/xbar_clear.sh
	@status=0; \
	for case in $(MARGIN_CASES); do \
	  args=$$(echo $$case | tr , ' '); \
	  if tests/margin/run.sh $$args > $(TEST_BUILD)/units_margin.log 2>&1; then \
	    echo "margin $$args: $$(tail -n 1 $(TEST_BUILD)/units_margin.log)"; \
	  else \
	    echo "margin $$args: FAIL"; cat $(TEST_BUILD)/units_margin.log; status=1; \
	  fi; \
	done; \
	exit $$status
	$(MAKE) -s -C tests/units/regs
	$(MAKE) -s -C tests/units/relink
	tests/units/walkers/run.sh
	tests/cplq/run.sh

# Review benches: the bench runs with the enqueue wait checker, the
# crossbar turn case, the latency cases and the request rate case at the
# pin.
review:
	tests/review/run.sh

# Formal proof of the crossbar's wait bound for free and retransmit and of
# the link macros' clear registers, on rbm_xbar alone (tests/formal/
# xbar_bound.sby, about 33 minutes, 31 of them for the 8-bank proof): the
# proof with 8 and with 2 banks must pass, and the bound one cycle too small
# must fail (sby's expect). The job is copied into the build with its files
# taken from RTL_DIR.
FORMAL_DIR = $(TEST_BUILD)/formal
XBAR_FORMAL_TASKS := prove prove2 short cap2

formal-xbar:
	@mkdir -p $(FORMAL_DIR)
	@test -f $(RTL_DIR)/rbm_xbar.sv || { echo "formal-xbar: no $(RTL_DIR)/rbm_xbar.sv"; exit 1; }
	sed -e 's#^\.\./\.\./rtl/#$(abspath $(RTL_DIR))/#' -e 's#^\.\./units/#$(abspath tests/units)/#' \
	  -e 's#^xbar_bound\.sv$$#$(abspath tests/formal/xbar_bound.sv)#' tests/formal/xbar_bound.sby > $(FORMAL_DIR)/xbar_bound.sby
	@for task in $(XBAR_FORMAL_TASKS); do \
	  (cd $(FORMAL_DIR) && sby -f -d xbar_$$task xbar_bound.sby $$task) \
	    > $(FORMAL_DIR)/xbar_$$task.log 2>&1 || { tail -20 $(FORMAL_DIR)/xbar_$$task.log; echo "formal-xbar: $$task FAIL"; exit 1; }; \
	  case $$task in short|cap2) expect=FAIL;; *) expect=PASS;; esac; \
	  echo "formal-xbar: $$task $$(grep -o 'DONE ([A-Z]*' $(FORMAL_DIR)/xbar_$$task.log | cut -c7-) as expected ($$expect)," \
	    "$$(grep -o 'Elapsed clock time.*' $(FORMAL_DIR)/xbar_$$task.log | sed 's/.*(\(.*\))/\1 s/')"; \
	done

# The throughput phase with every free flow and every enqueue in table lane 0,
# alone. The sign-off bench runs it inside the order run, with the same
# figures, and each port must take its 4,096 transfers within 4,128 cycles.
.PHONY: rate-lane
rate-lane:
	tests/bench/run.sh rate_lane

# The peak streams with drawn flows that the block does not keep to 4,128
# cycles yet, outside the bench list and CI (signoff/pending)
.PHONY: peak-open
peak-open:
	tests/bench/run.sh peak_open

# List starts in one table lane, with the enqueue port held to 4,128
# cycles: lane_starts takes those of 112 flows in turn and of groups of 16
# to 48 flows, each flow bit 0 value, and rate_starts_all the input of the
# order run's rate_starts_groups phase with all 112 flows in one group
# (about 8 s together)
.PHONY: lane-starts
lane-starts:
	tests/bench/run.sh lane_starts rate_starts_all

# The peak_open streams with the ACK and request streams starting 0 to 7
# cycles after the enqueues, one run for each of its three flow sets and for
# the short set of peak_drawn (about 30 s each), every port held to 4,128
# cycles. Outside CI with peak-open, since some runs still end their beats
# past the bound (signoff/pending).
PEAK_PHASES := peak_phases_a peak_phases_b peak_phases_c peak_phases_d
.PHONY: peak-phases
peak-phases:
	tests/bench/run.sh $(PEAK_PHASES)

# The races and order runs and the peak run with the block at 6, 7, 9 and
# 10 banks, from a copy of the bench (the bench list runs 8 banks only),
# the rate_serial_sets run, the peak workloads with named flow sets, at 6 and
# 8 banks, and the lane-starts runs at 8, 9 and 10 banks, side by side. The
# peak run reports its cycles without failing, since sign-off reads its
# figure, so its bound of 4,128 cycles is held here.
BENCH_BANKS ?= 6 7 9 10
PEAK_BANKS ?= 6 7 9 10
SETS_BANKS ?= 6 8
STARTS_BANKS ?= 8 9 10
PEAK_BOUND := 4128
define peak_bound
cycles=$$(sed -n 's/^FIGURE peak_cycles \([0-9]*\)$$/\1/p' $(TEST_BUILD)/banks$(1)/tb/peak.log); \
if [ -z "$$cycles" ]; then echo "peak bound: no peak figure at $(1) banks"; exit 1; fi; \
if [ $$cycles -gt $(PEAK_BOUND) ]; then \
  echo "peak bound: the peak run at $(1) banks took $$cycles cycles, over $(PEAK_BOUND)"; exit 1; \
fi; \
echo "peak bound: the peak run at $(1) banks took $$cycles cycles";
endef

.PHONY: bench-banks
bench-banks:
	@for banks in $(BENCH_BANKS); do \
	  tests/bench/banks.sh $$banks races order peak || exit 1; \
	done
	@for banks in $(SETS_BANKS); do \
	  tests/bench/banks.sh $$banks rate_serial_sets || exit 1; \
	done
	@$(foreach banks,$(PEAK_BANKS),$(call peak_bound,$(banks)))
	@mkdir -p $(TEST_BUILD)
	@pids=; \
	for banks in $(STARTS_BANKS); do \
	  tests/bench/banks.sh $$banks lane_starts rate_starts_all > $(TEST_BUILD)/starts_banks$$banks.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for banks in $(STARTS_BANKS); do cat $(TEST_BUILD)/starts_banks$$banks.log; done; \
	exit $$failed

# Lost cycles of the peak run by cause, from a probe bound into rbm. The
# design file names the RTL.
PEAK_DIR = $(TEST_BUILD)/peak
PEAK_PROBE ?= tests/peak/rbm_peak_probe.sv
MACRO_MODELS := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["macros"]))' 2>/dev/null)

peak:
	@mkdir -p $(PEAK_DIR)
	@test -n "$(RTL_FILES)" || { echo "peak: no RTL files in $(DESIGN)"; exit 1; }
	@printf '%s\n' $(MACRO_MODELS) tests/bench/icg_model.sv $(RTL_FILES) model/rbm_model.sv -Itb tb/rbm_tb.sv \
	  $(PEAK_PROBE) > $(PEAK_DIR)/files.f
	@echo "peak: RTL of $(DESIGN)"
	$(SIMULATE) rbm_tb $(PEAK_DIR)/files.f +test=peak +period_ns=1.111 > $(PEAK_DIR)/run.log 2>&1 \
	  || { tail -20 $(PEAK_DIR)/run.log; exit 1; }
	tests/peak/check_log $(PEAK_DIR)/run.log

# SRAM accesses by macro and port in the power check's workload run and
# window, from a probe bound into the memory wrappers, and their power at the
# SRAM load's energy per access. MACRO_COMMIT runs the design, bench and
# model of an earlier commit with this probe. MACRO_POWER_RUN names a
# sign-off run of the same design, whose macro power and clock activity are
# set beside the counts.
MACRO_COMMIT ?=
MACRO_POWER_RUN ?=
MACRO_PROBE := tests/power/rbm_macro_probe.sv
MACRO_DIR = $(TEST_BUILD)/macro-accesses/$(or $(MACRO_COMMIT),worktree)
MACRO_SOURCES = $(if $(MACRO_COMMIT),$(MACRO_DIR)/sources,.)
MACRO_LABEL = $(if $(MACRO_COMMIT),commit $(MACRO_COMMIT),$(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain), with changes))

.PHONY: macro-accesses
macro-accesses:
	@rm -rf $(MACRO_DIR) && mkdir -p $(MACRO_DIR)
	@if [ -n "$(MACRO_COMMIT)" ]; then \
	  mkdir -p $(MACRO_SOURCES) && git archive $(MACRO_COMMIT) design.json rtl tb model tests/bench | tar -x -C $(MACRO_SOURCES); \
	fi
	@tests/power/macro_accesses files $(MACRO_SOURCES) $(MACRO_PROBE) tests/bench/icg_model.sv > $(MACRO_DIR)/files.f
	@tests/power/macro_accesses workload $(SIGNOFF_CONFIG) $(MACRO_SOURCES)/design.json > $(MACRO_DIR)/plusargs
	$(SIMULATE) rbm_tb $(MACRO_DIR)/files.f $$(cat $(MACRO_DIR)/plusargs) > $(MACRO_DIR)/run.log 2>&1 \
	  || { tail -20 $(MACRO_DIR)/run.log; exit 1; }
	@tests/power/macro_accesses report $(MACRO_DIR)/run.log $(SIGNOFF_CONFIG) $(MACRO_SOURCES)/design.json \
	  --label "$$(cat $(MACRO_DIR)/plusargs) ($(MACRO_LABEL))" $(if $(MACRO_POWER_RUN),--power-run $(MACRO_POWER_RUN)) \
	  | tee $(MACRO_DIR)/accesses.txt

# Load cycles of every register group in the power check's workload run,
# from a probe written for the synthesized netlist's registers, beside the
# clock gates that the netlist gives them. LOADS_COMMIT runs the design,
# bench and model of another commit, whose synthesis LOADS_SYNTH names.
LOADS_COMMIT ?=
LOADS_SYNTH ?= $(SYNTH_DIR)
LOADS_ROWS := tests/power/register_rows.tsv
LOADS_DIR = $(TEST_BUILD)/register-loads/$(or $(LOADS_COMMIT),worktree)
LOADS_SOURCES = $(if $(LOADS_COMMIT),$(LOADS_DIR)/sources,.)
LOADS_LABEL = $(if $(LOADS_COMMIT),commit $(LOADS_COMMIT),$(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain rtl), with changes))
LOADS_INPUTS = $(LOADS_SYNTH)/rbm.v $(LOADS_SYNTH)/registers.tsv $(LOADS_ROWS)

.PHONY: register-loads check-register-loads-cases
register-loads: $(if $(LOADS_COMMIT),,$(NETLIST)) tests/power/register_loads $(LOADS_ROWS)
	@rm -rf $(LOADS_DIR) && mkdir -p $(LOADS_DIR)
	@if [ -n "$(LOADS_COMMIT)" ]; then \
	  mkdir -p $(LOADS_SOURCES) && git archive $(LOADS_COMMIT) design.json rtl tb model tests/bench | tar -x -C $(LOADS_SOURCES); \
	fi
	tests/power/register_loads probe $(LOADS_INPUTS) > $(LOADS_DIR)/rbm_register_probe.sv
	@tests/power/macro_accesses files $(LOADS_SOURCES) $(LOADS_DIR)/rbm_register_probe.sv tests/bench/icg_model.sv > $(LOADS_DIR)/files.f
	@tests/power/macro_accesses workload $(SIGNOFF_CONFIG) $(LOADS_SOURCES)/design.json > $(LOADS_DIR)/plusargs
	$(SIMULATE) rbm_tb $(LOADS_DIR)/files.f $$(cat $(LOADS_DIR)/plusargs) > $(LOADS_DIR)/run.log 2>&1 \
	  || { tail -20 $(LOADS_DIR)/run.log; exit 1; }
	@tests/power/register_loads report $(LOADS_DIR)/run.log $(LOADS_INPUTS) --plusargs "$$(cat $(LOADS_DIR)/plusargs)" \
	  --label "$$(cat $(LOADS_DIR)/plusargs) ($(LOADS_LABEL))" | tee $(LOADS_DIR)/loads.txt

# The report on spoilt copies of the worktree's run, each of which it must fail
check-register-loads-cases: tests/power/register_loads tests/power/cases.sh
	tests/power/cases.sh $(TEST_BUILD)/register-loads/worktree $(LOADS_INPUTS)

# Protocol models
ifneq ($(wildcard murphi/model.mk),)
include murphi/model.mk
else
model:
	@echo "model: murphi/model.mk is not in this checkout"
	@exit 1
endif

# Sign-off of the routed design, every check, then the project's own checks
signoff: signoff-command own-checks

# The released views are compared with their rebuilt copies, so they come first
signoff-command: gds equiv-final check-power-feed $(addprefix $(VIEWS_DIR)/,$(RELEASED_VIEWS))
	signoff run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)

# The release bars, once, on the build of make signoff SIGNOFF_FLAGS=--record.
# Through make the SDC finds sign-off's procedures (SIGNOFF_SDC_PROCS); the
# command run by hand needs that variable set.
.PHONY: signoff-release
signoff-release:
	signoff run $(SIGNOFF_CONFIG) -j 4 --release --out $(BUILD)/signoff-release

# Workload power by group (clock network, registers, logic, hold cells,
# macros, leakage by threshold voltage, units) from the files of a sign-off
# run: make power-breakdown POWER_RUN=build/signoff-full
POWER_RUN ?= $(SIGNOFF_DIR)
POWER_CORNER ?= TT
.PHONY: power-breakdown
power-breakdown: scripts/power_breakdown.tcl
	@mkdir -p $(BUILD)/reports
	@POWER_RUN=$(POWER_RUN) POWER_CORNER=$(POWER_CORNER) POWER_TABLE=$(BUILD)/reports/power_$(POWER_CORNER).tsv \
	  openroad -no_init -no_splash -threads 4 -exit scripts/power_breakdown.tcl > $(BUILD)/power_breakdown.log 2>&1 \
	  || { grep '^power_breakdown:' $(BUILD)/power_breakdown.log || tail -5 $(BUILD)/power_breakdown.log; exit 1; }
	@grep '^power_breakdown:' $(BUILD)/power_breakdown.log
	@grep -v "^#" $(BUILD)/reports/power_$(POWER_CORNER).tsv | column -t -s "$$(printf '\t')"

# Windows that sign-off's DRC deck ran on in one or more runs of the same
# layout, each drawn with its own seed, and their markers by rule and layer:
# make drc-coverage DRC_RUNS="seed2=build/signoff-drc-s2 seed3=build/signoff-drc-s3"
# The DEF must be the one those runs checked. A NAME=FOLDER names the seed
# where the run's own files do not. DRC_CHANGE names the added shapes of a
# metal-only change (make metal-record), whose windows are then flagged
# where no run reached them.
DRC_RUNS ?= $(SIGNOFF_DIR)
DRC_COVERAGE_DEF ?= $(FINAL_DEF)
DRC_CHANGE ?=
.PHONY: drc-coverage check-drc-coverage-cases
drc-coverage: scripts/drc_coverage
	scripts/drc_coverage --out $(BUILD)/reports/drc_coverage.txt $(if $(DRC_CHANGE),--change $(DRC_CHANGE)) \
	  $(DRC_COVERAGE_DEF) $(DRC_RUNS)

# The record on spoilt copies of the first run, each of which must fail it
check-drc-coverage-cases: scripts/drc_coverage
	tests/cases/drc_coverage.sh $(DRC_COVERAGE_DEF) $(lastword $(subst =, ,$(firstword $(DRC_RUNS))))

# Slack and limits only, between layouts
slack: gds
	signoff run $(SIGNOFF_CONFIG) -j 8 --only slack,electrical --out $(BUILD)/signoff-slack

# The project's own checks. Under make signoff they wait for the sign-off
# command, whose parasitics they read.
include scripts/checks.mk
own-checks: | $(if $(filter signoff,$(MAKECMDGOALS)),signoff-command)

clean-flow:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.gds $(FLOW_DIR)/*.log $(FLOW_DIR)/reports
