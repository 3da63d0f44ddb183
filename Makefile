PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all girth vectors shift-table model-check bench-six check-floorplan-engine early-top-synth ci ci-function-top ci-function-engine ci-flow

all: girth

shift-table:
	$(PYTHON) model/gen_shift_table.py

girth:
	$(PYTHON) model/check_girth.py model/shift_table.txt
	! $(PYTHON) model/check_girth.py tests/cases/girth/planted_4cycle.txt

model-check:
	$(PYTHON) model/check_model.py

vectors:
	$(PYTHON) model/gen_vectors.py

# the testbench's sustained workload on a top of six engines
bench-six:
	ENGINES=6 scripts/bench_engines.sh

# ci: function checks of both levels, the four-state reset run, the six-engine workload and the abstract's cases, beside the engine's flow through placement
CI_CHECKS = lock,design,bench,mutants,coverage

ci: girth model-check xcheck bench-six check-abstract-cases check-margin-cases
	$(MAKE) --no-print-directory -j 3 ci-function-top ci-function-engine ci-flow

ci-function-top:
	$(SIGNOFF) run signoff/pipit_top.toml --only $(CI_CHECKS) -j 4 --out build/signoff/pipit_top.ci

ci-function-engine:
	$(SIGNOFF) run signoff/pipit_engine.toml --only $(CI_CHECKS) -j 3 --out build/signoff/pipit_engine.ci

# the flow's make leaves some side outputs without rules, so it runs serially
ci-flow:
	$(MAKE) --no-print-directory -j1 engine-place
	$(MAKE) --no-print-directory -j1 check-floorplan-engine early-engine scan-sim-engine
	$(MAKE) --no-print-directory -j1 top-synth ENGINE_VIEW_SOURCE=3_place
	$(MAKE) --no-print-directory -j1 early-top-synth

ENGINE_BASE = build/flow/pipit_engine/results/asap7/pipit_engine/base
TOP_BASE = build/flow/pipit_top/results/asap7/pipit_top/base

# the engine's floorplan, and its spoiled cases, which must fail
check-floorplan-engine:
	LEVEL=pipit_engine RESULTS_DIR=$(CURDIR)/$(ENGINE_BASE) openroad -no_init -exit scripts/check_floorplan.tcl
	for case in tests/cases/floorplan_rotated_macro tests/cases/floorplan_wide_core tests/cases/floorplan_split_pair tests/cases/floorplan_split_decision tests/cases/floorplan_slvt_swap tests/cases/floorplan_unload_pins_south; do \
		log=build/$$(basename $$case).log; \
		if LEVEL=pipit_engine RESULTS_DIR=$(CURDIR)/$(ENGINE_BASE) CHECK_CASE=$$case/case.tcl \
			openroad -no_init -exit scripts/check_floorplan.tcl > $$log 2>&1 \
			|| ! grep -q "floorplan checks failed" $$log; then \
			echo "$$case: not rejected"; exit 1; \
		fi; \
		echo "$$case: rejected"; \
	done

early-top-synth:
	$(SIGNOFF) run signoff/pipit_top.toml --early $(TOP_BASE)/1_2_yosys.v -j 4 --out build/signoff/pipit_top.early

include flow/flow.mk
include flow/handoff.mk
-include scripts/checks.mk
-include eco/eco.mk
-include scripts/respin_checks.mk
-include eco/respin/respin.mk
-include eco/respin_top/respin_top.mk

# sign-off: both levels rebuilt to GDS, the command on each, both respins
# built and signed off and each compared with its base, then the own checks
#
# Every step runs even when an earlier one fails, and the target fails if any
# did. The own checks read the routed databases (6_final) and revision B's.
SIGNOFF_STEPS = signoff-engine signoff-top signoff-engine-b signoff-top-b \
	respin-engine-metal-only respin-top-metal-only own-checks-final

.PHONY: signoff signoff-engine signoff-top signoff-engine-b signoff-top-b own-checks-final

signoff:
	status=0; \
	for step in $(SIGNOFF_STEPS); do \
		$(MAKE) --no-print-directory -j1 $$step || { echo "signoff step $$step failed"; status=1; }; \
	done; \
	exit $$status

signoff-engine:
	$(MAKE) --no-print-directory -j1 engine-final
	$(MAKE) --no-print-directory -j1 engine-eco
	$(SIGNOFF) run signoff/pipit_engine.toml -j $(FLOW_THREADS)

signoff-top:
	$(MAKE) --no-print-directory -j1 engine-views
	$(MAKE) --no-print-directory -j1 top-eco
	$(SIGNOFF) run signoff/pipit_top.toml -j $(FLOW_THREADS)

signoff-engine-b:
	$(MAKE) --no-print-directory -j1 respin-engine
	$(MAKE) --no-print-directory -j1 respin-engine-signoff

signoff-top-b:
	$(MAKE) --no-print-directory -j1 respin-top
	$(MAKE) --no-print-directory -j1 respin-top-signoff

own-checks-final:
	status=0; \
	for check in xcheck scan-sim-engine scan-sim-top scan-sim-engine-b scan-sim-top-b check-floorplan check-spares \
		top-channels flat-timing eco-rehearsal; do \
		$(MAKE) --no-print-directory -j1 $$check SPARES_STAGE=6_final SCAN_STAGE=6_final \
			ECO_ENGINE_DB=$(ENGINE_BASE)/6_final.odb ECO_TOP_DB=$(TOP_BASE)/6_final.odb \
			|| { echo "own check $$check failed"; status=1; }; \
	done; \
	exit $$status
