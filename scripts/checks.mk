# The project's own checks, beside the sign-off command

# Design under check
# The routed design under make signoff or once it exists, else the placed
# one. A run may name another DEF or a routed netlist.
CHECK_DESIGN ?= $(if $(filter signoff,$(MAKECMDGOALS)),$(FINAL_DEF),$(or $(wildcard $(FINAL_DEF)),$(PLACED_DEF)))

# Clock trees: the final database, with the parasitics that sign-off
# extracted from it at each corner
CLOCK_DATABASE ?= $(FLOW_DIR)/10_final.odb
CLOCK_PARASITICS ?= $(SIGNOFF_DIR)/parasitics

.PHONY: own-checks check-scan check-xstate check-targets check-clocks

check-scan check-xstate: export SIMULATE := $(SIMULATE)
check-clocks: export LAYOUT := $(LAYOUT)

check-scan:
	scripts/check_scan $(CHECK_DESIGN)

check-xstate:
	scripts/check_xstate

check-targets:
	scripts/check_targets $(CHECK_DESIGN)

check-clocks:
	scripts/check_clocks $(CLOCK_DATABASE) $(CLOCK_PARASITICS)

# Results of earlier steps that the excerpt quotes: the netlist's share of
# the core at the floorplan, and the routed netlist's equivalence
.PHONY: record-floorplan record-equiv-final

record-floorplan:
	@line=$$(grep -h '^floorplan:' $(FLOW_DIR)/1_floorplan.log) \
	  || { echo "check-floorplan-record: FAIL, no floorplan line in $(FLOW_DIR)/1_floorplan.log"; exit 1; }; \
	echo "check-floorplan-record: $$line"

record-equiv-final:
	@grep -q '^equiv: PASS$$' $(BUILD)/equiv-final.log \
	  || { echo "check-equiv-final-record: FAIL, $(BUILD)/equiv-final.log has no pass line"; exit 1; }; \
	echo "check-equiv-final-record: routed netlist $$(grep -h -o 'Verdict: [A-Z]* (exit [0-9]*)' $(BUILD)/equiv-final/run.log)"

# Every check runs, and any that fails fails the whole. The log is what
# the run's excerpt in runs/ quotes, so the GDS layer check and the view
# read-back, which make runs elsewhere too, run here again.
OWN_CHECKS := check-scan check-xstate check-targets check-clocks check-gds check-views record-floorplan record-equiv-final

own-checks:
	@mkdir -p $(BUILD)/checks
	@{ failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: PASS"; } 2>&1 | tee $(BUILD)/checks/own_checks.log
