# STAGE FILES
include mk/flow.mk
include mk/tb.mk
include tools/sim.mk
include mk/signoff.mk
include mk/recovery.mk
include mk/views.mk
include mk/own.mk
include mk/regression.mk

SIGNOFF_CHECKS_CI := lock,design,bench,coverage,mutants

.DEFAULT_GOAL := place
.PHONY: ci ci-level signoff-ci signoff-design

# CONTINUOUS INTEGRATION
# The same command runs on every landing. Each level takes its bench checks through sign-off,
# its rate runs, the flow through global placement, the placed netlist against its RTL, the
# constraints before routing and the floorplan targets. The two levels run side by side, each with its own log, and
# the 9-tap level also runs the bench runs at 13 taps against the schedule model, the bank quiet
# check and the core reset bench at both tap counts, and the flow's own fault cases. Each level
# also runs the core reset bench in four states.
CI_DIR := build/ci

ci: grade
	@mkdir -p $(CI_DIR)
	@for level in $(LEVELS); do \
	  ( $(MAKE) --no-print-directory LEVEL=$$level ci-level > $(CI_DIR)/$$level.log 2>&1; \
	    echo $$? > $(CI_DIR)/$$level.status ) & \
	done; wait
	@passed=0; failed=0; for level in $(LEVELS); do \
	  echo "== $$level"; cat $(CI_DIR)/$$level.log; \
	  if [ "$$(cat $(CI_DIR)/$$level.status)" = 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "$$level: CI FAIL"; fi; \
	done; echo "$$passed passed, $$failed failed"; test $$failed -eq 0

ci-level: signoff-ci rate place equivalence early check-floorplan reset-tready-four-state \
  $(if $(LEVEL_FILTER_TAPS),,sim-all-13 flow-tests model sim-ring ring-probes bank-quiet reset-tready \
  reset-tready-probes)

signoff-ci: grade $(LEVEL_FILE_LIST)
	signoff run $(LEVEL_CONFIG) --only $(SIGNOFF_CHECKS_CI) --out build/signoff/$(LEVEL).ci

signoff-design: $(LEVEL_FILE_LIST)
	signoff run $(LEVEL_CONFIG) --only lock,design --out build/signoff/$(LEVEL).design
