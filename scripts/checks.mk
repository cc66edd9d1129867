# The project's own checks, beside the sign-off command

# Design under check
# The routed design under make signoff or once it exists, else the placed
# one. A run may name another DEF or a routed netlist.
CHECK_DESIGN ?= $(if $(filter signoff,$(MAKECMDGOALS)),$(FINAL_DEF),$(or $(wildcard $(FINAL_DEF)),$(PLACED_DEF)))

# Clock trees and the views' read-back: the final database, with the
# parasitics that sign-off extracted from it at each corner
CLOCK_DATABASE ?= $(FINAL_ODB)
CLOCK_PARASITICS ?= $(CHECK_SIGNOFF_DIR)/parasitics

# The four-state reset check runs on the RTL that a design file lists
XSTATE_DESIGN ?= design.json

.PHONY: own-checks check-scan check-xstate check-targets check-clocks

check-scan check-xstate: export SIMULATE := $(SIMULATE)
check-clocks: export LAYOUT := $(LAYOUT)

check-scan:
	scripts/check_scan $(CHECK_DESIGN)

check-xstate:
	scripts/check_xstate --design $(XSTATE_DESIGN)

check-targets:
	scripts/check_targets $(CHECK_DESIGN)

check-clocks:
	scripts/check_clocks $(CLOCK_DATABASE) $(CLOCK_PARASITICS)

# Results of earlier steps that the excerpt quotes: the netlist's share of
# the core at the floorplan and the routed netlist's equivalence, from the
# log of its run (CHECK_EQUIV_LOG), whose folder has the log's name without
# .log
CHECK_EQUIV_LOG ?= $(BUILD)/equiv-final.log
CHECK_EQUIV_RUN = $(basename $(CHECK_EQUIV_LOG))/run.log
.PHONY: record-floorplan record-equiv-final

record-floorplan:
	@line=$$(grep -h '^floorplan:' $(FLOW_DIR)/1_floorplan.log) \
	  || { echo "check-floorplan-record: FAIL, no floorplan line in $(FLOW_DIR)/1_floorplan.log"; exit 1; }; \
	echo "check-floorplan-record: $$line"

record-equiv-final:
	@grep -q '^equiv: PASS$$' $(CHECK_EQUIV_LOG) \
	  || { echo "check-equiv-final-record: FAIL, $(CHECK_EQUIV_LOG) has no pass line"; exit 1; }; \
	verdict=$$(grep -h -o 'Verdict: [A-Z]* (exit [0-9]*)' $(CHECK_EQUIV_RUN)) \
	  || { echo "check-equiv-final-record: FAIL, no verdict in $(CHECK_EQUIV_RUN)"; exit 1; }; \
	echo "check-equiv-final-record: routed netlist $$verdict"

# Every check runs, and any that fails fails the whole. The log is what
# the run's excerpt in runs/ quotes, so the GDS layer check and the view
# read-back, which make runs elsewhere too, run here again.
# $(call own_checks,NAME,VARIABLES) runs them all with VARIABLES set in
# each, and logs into build/checks under NAME. The + runs the checks'
# sub-makes under make -n too, as a line naming $(MAKE) itself would.
OWN_CHECKS := check-scan check-xstate check-targets check-clocks check-clock-cases spare-table check-spare-table-cases check-layer-rc-cases check-gds check-views record-floorplan record-equiv-final check-clone-fold-cases

define own_checks
	@mkdir -p $(BUILD)/checks
	@+{ failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(2) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(1): FAIL:$$failed"; exit 1; fi; \
	echo "$(1): PASS"; } 2>&1 | tee $(BUILD)/checks/$(subst -,_,$(1)).log
endef

own-checks:
	$(call own_checks,own-checks,)
