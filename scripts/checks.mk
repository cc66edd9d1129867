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

# Every check runs, and any that fails fails the whole. The log is what
# the run's excerpt in runs/ quotes, so the GDS layer check and the view
# read-back, which make runs elsewhere too, run here again.
OWN_CHECKS := check-scan check-xstate check-targets check-clocks check-gds check-views

own-checks:
	@mkdir -p $(BUILD)/checks
	@{ failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: PASS"; } 2>&1 | tee $(BUILD)/checks/own_checks.log
