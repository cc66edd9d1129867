# The project's own checks, beside the sign-off command

# Design under check
# The routed design once it exists, else the placed one. A run may name
# another DEF or a routed netlist, and the parasitics for the clock report.
CHECK_DESIGN ?= $(or $(wildcard $(FINAL_DEF)),$(PLACED_DEF))
CHECK_SPEF ?=

.PHONY: own-checks check-scan check-xstate check-targets

check-scan check-xstate: export SIMULATE := $(SIMULATE)

check-scan:
	scripts/check_scan $(CHECK_DESIGN)

check-xstate:
	scripts/check_xstate

check-targets:
	scripts/check_targets $(CHECK_DESIGN) $(CHECK_SPEF)

# Every check runs, and any that fails fails the whole
own-checks:
	@failed=""; \
	for check in check-scan check-xstate check-targets; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: PASS"
