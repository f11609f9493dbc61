# STAGE FILES
include mk/flow.mk
include mk/tb.mk
include tools/sim.mk
include mk/signoff.mk
include mk/views.mk
include mk/own.mk

SIGNOFF_CONFIG := signoff/keila_dnp.toml
SIGNOFF_CHECKS_CI := lock,design,bench,coverage,mutants

.DEFAULT_GOAL := place
.PHONY: ci signoff-ci signoff-design

# CONTINUOUS INTEGRATION
# The same command runs on every landing: bench checks through sign-off, the
# nine runs at 13 taps, the flow through global placement, the placed netlist
# against the RTL, the constraints before routing and the floorplan targets.
ci: signoff-ci sim-all-13 place equivalence early check-floorplan flow-tests

signoff-ci: grade
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CHECKS_CI) --out build/signoff/ci

signoff-design:
	signoff run $(SIGNOFF_CONFIG) --only lock,design --out build/signoff/design
