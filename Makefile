# Andijan-LSU

SIGNOFF_CONFIG := signoff/andijan_lsu.toml
SIGNOFF_CORES ?= 4
CI_CHECKS ?= lock,design,bench,mutants

include flow/flow.mk
include flow/backend.mk

.PHONY: ci ci-function ci-flow-checks ci-early model

# Sign-off checks that need only the sources
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/ci_function

# Flow through global placement with its own checks, then the early sign-off on that database
ci-flow-checks: ci-flow
	scripts/test_withdrawn_macro.sh

ci-early: ci-flow-checks
	signoff run $(SIGNOFF_CONFIG) --early build/andijan_lsu/4_gpl.odb -j $(SIGNOFF_CORES)

# Continuous integration: the function checks and the flow side by side
ci:
	$(MAKE) -j 2 ci-function ci-early

# Protocol models, outside CI
model:
	scripts/run_models.sh
