# Andijan-LSU

SIGNOFF_CONFIG := signoff/andijan_lsu.toml
SIGNOFF_CORES ?= 4
CI_CHECKS ?= lock,design,bench,mutants,coverage

include flow/flow.mk
include flow/backend.mk
include flow/views.mk

.PHONY: ci ci-function ci-flow-checks ci-early ci-ram-gates model

# Sign-off checks that need only the sources
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/ci_function

# Flow through global placement with its own checks, then the early sign-off on that database
ci-flow-checks: ci-flow
	scripts/test_withdrawn_macro.sh

ci-early: ci-flow-checks
	signoff run $(SIGNOFF_CONFIG) --early build/andijan_lsu/4_gpl.odb -j $(SIGNOFF_CORES)

# RAM clock gates in scan shift, on the RTL and on a copy whose gates ignore scan_en, which must fail
ci-ram-gates:
	scripts/ram_gate_scan.sh
	@rm -rf build/own_checks/ram_gate_case && mkdir -p build/own_checks/ram_gate_case && cp -r rtl build/own_checks/ram_gate_case/
	@sed -i -f tests/cases/ram_gate_se_low.sed build/own_checks/ram_gate_case/rtl/lsu_ram_clock_gate.sv
	@if scripts/ram_gate_scan.sh build/own_checks/ram_gate_case/rtl > build/own_checks/ram_gate_case/run.log 2>&1; then \
		echo "ram_gate_scan: the case with scan_en cut from the gates passed, so the test misses it"; exit 1; \
	else echo "ram_gate_scan: the case with scan_en cut from the gates fails, as it must"; fi

# Continuous integration: the function checks and the flow side by side
ci:
	$(MAKE) -j 3 ci-function ci-early ci-ram-gates

# Protocol models, outside CI
model:
	scripts/run_models.sh

.PHONY: signoff own-checks

# Full sign-off from a clean checkout: synthesis to GDS, the hand-off views, the command, then the project's own
# and hand-off checks. It exits 0 only when the command gives SIGNOFF PASS and every own check passes.
# SIGNOFF_FLAGS (--record) renews runs/signoff.csv after a change that moves the figures.
# Releases 1.1 and 1.2 rebuild from their release commits (README, "Earlier releases").
SIGNOFF_FLAGS ?=
FINAL_DB := build/andijan_lsu/6_final.odb

# The committed hand-off views are compared with those rebuilt here, so they are built before the command runs.
signoff: gds handoff-views
	@status=0; mkdir -p build/signoff; \
	signoff run $(SIGNOFF_CONFIG) -j 12 $(SIGNOFF_FLAGS) > build/signoff/andijan_lsu.log 2>&1; \
	cat build/signoff/andijan_lsu.log; \
	verdict=$$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['verdict'])" build/signoff/andijan_lsu/report.json 2>/dev/null); \
	echo "signoff: andijan_lsu $${verdict:-no report}"; \
	[ "$$verdict" = PASS ] || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) handoff-checks && echo "handoff checks: PASS" || { echo "handoff checks: FAIL"; status=1; }; \
	exit $$status

own-checks: gds
	@status=0; \
	scripts/scan_shift_sim.sh $(FINAL_DB) || status=1; \
	scripts/four_state_sim.sh rtl $(FINAL_DB) || status=1; \
	scripts/check_vt_mix.tcl $(FINAL_DB) || status=1; \
	scripts/check_macro_shapes.tcl $(FINAL_DB) || status=1; \
	CHECK_SPEF=build/andijan_lsu/6_final.spef scripts/report_clock_skew.tcl $(FINAL_DB) || status=1; \
	FLOW_DB=$(abspath $(FINAL_DB)) $(FLOW_ENV) FLOW_THREADS=4 $(OPENROAD_RUN) scripts/check_floorplan.tcl || status=1; \
	scripts/test_withdrawn_macro.sh || status=1; \
	scripts/prove_mutant_92.sh || status=1; \
	$(MAKE) ci-ram-gates || status=1; \
	echo "own checks: $$( [ $$status -eq 0 ] && echo PASS || echo FAIL )"; exit $$status
