FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export PIPIT_ROOT := $(CURDIR)

FLOW_THREADS ?= 8
OPENROAD ?= openroad
KLAYOUT ?= klayout

# The platform sets DONT_USE_CELLS after the design config is read, so the
# list goes on make's command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

ENGINE_WORK ?= $(PIPIT_ROOT)/build/flow/pipit_engine
ENGINE_RESULTS = $(ENGINE_WORK)/results/asap7/pipit_engine/base
ENGINE_REPORTS = $(ENGINE_WORK)/reports/asap7/pipit_engine/base
ENGINE_FLOW = $(ORFS) DESIGN_CONFIG=$(PIPIT_ROOT)/flow/pipit_engine/config.mk WORK_HOME=$(ENGINE_WORK)

TOP_WORK ?= $(PIPIT_ROOT)/build/flow/pipit_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/pipit_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/pipit_top/base
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(PIPIT_ROOT)/flow/pipit_top/config.mk WORK_HOME=$(TOP_WORK)

.PHONY: engine-synth engine-floorplan engine-place engine-views engine-congestion engine-image
.PHONY: engine-cts engine-grt engine-route engine-final engine-eco
.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-eco top-congestion top-cuts top-image top-grt-image
.PHONY: check-floorplan check-floorplan-cases clock-detour-cases early early-engine early-top

engine-synth:
	$(ENGINE_FLOW) synth

engine-floorplan:
	$(ENGINE_FLOW) floorplan

engine-place:
	$(ENGINE_FLOW) place

engine-cts:
	$(ENGINE_FLOW) cts

# global route alone, to judge overflow and slack before detailed routing
engine-grt:
	$(ENGINE_FLOW) grt

engine-route:
	$(ENGINE_FLOW) route

engine-final:
	$(ENGINE_FLOW) finish

# closing ECO on the routed engine, one round
#
# Each eco.tcl round routes the whole block again. E27's first round took
# hold from -17.3 to -1.2 ps; its second and third left hold at +1.3 and
# +1.1 ps and setup at -60.7 and -91.7 ps, against -80.0 after the first,
# and the closing step below mended setup from there. So one round runs.
#
# eco_final.tcl then mends the last hold and slew misses one corner a
# session, as sign-off times them, with delay cells at the endpoints and
# resized drivers, and routes only the nets it touched.
#
# eco.tcl times 6_final on its extracted parasitics against the source
# constraints and stops, writing 6_eco_clean, once nothing is left to mend.
# Otherwise it mends slew, setup and hold, routes again and writes
# 6_1_fill, from which the final report extracts the next round's
# parasitics. A last run only reports the extracted result of the last
# round (6_eco_check.log).
ECO_ROUNDS ?= 1

# closing step's rounds: flow command, results folder, and "shift" where
# the shift mode's hold endpoints are listed and mended too
ECO_FINAL_ROUNDS ?= 3
define eco_final_rounds
	rm -f $(2)/6_eco_final_clean
	for round in $$(seq 1 $(ECO_FINAL_ROUNDS)); do \
		$(1) run RUN_SCRIPT=$(PIPIT_ROOT)/flow/common/eco_final.tcl RUN_LOG_NAME_STEM=6_eco_final_fast_$$round ECO_CORNER=fast || exit 1; \
		$(if $(3),$(1) run RUN_SCRIPT=$(PIPIT_ROOT)/flow/common/eco_final.tcl RUN_LOG_NAME_STEM=6_eco_final_shift_$$round ECO_CORNER=fast ECO_MODE=shift || exit 1;) \
		$(1) run RUN_SCRIPT=$(PIPIT_ROOT)/flow/common/eco_final.tcl RUN_LOG_NAME_STEM=6_eco_final_$$round ECO_CORNER=slow $(if $(3),ECO_SHIFT=1) || exit 1; \
		if [ -e $(2)/6_eco_final_clean ]; then break; fi; \
		$(1) do-6_report || exit 1; \
	done
	$(1) do-gds
endef
engine-eco: $(ENGINE_RESULTS)/6_eco.done

$(ENGINE_RESULTS)/6_eco.done: $(ENGINE_RESULTS)/5_route.odb $(PIPIT_ROOT)/flow/pipit_engine/eco.tcl \
		$(PIPIT_ROOT)/flow/common/eco_final.tcl
	$(ENGINE_FLOW) finish
	rm -f $(ENGINE_RESULTS)/6_eco_clean
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
		$(ENGINE_FLOW) run RUN_SCRIPT=$(PIPIT_ROOT)/flow/pipit_engine/eco.tcl RUN_LOG_NAME_STEM=6_eco_$$round || exit 1; \
		if [ -e $(ENGINE_RESULTS)/6_eco_clean ]; then break; fi; \
		$(ENGINE_FLOW) do-6_report || exit 1; \
	done
	if [ ! -e $(ENGINE_RESULTS)/6_eco_clean ]; then \
		$(ENGINE_FLOW) run RUN_SCRIPT=$(PIPIT_ROOT)/flow/pipit_engine/eco.tcl RUN_LOG_NAME_STEM=6_eco_check ECO_CHECK_ONLY=1; \
	fi
	$(call eco_final_rounds,$(ENGINE_FLOW),$(ENGINE_RESULTS))
	touch $@

# abstract and timing views for the top, one corner a session
#
# The views come from the routed engine with its parasitics. CI builds only
# the placed engine and passes ENGINE_VIEW_SOURCE=3_place, whose views serve
# the top's synthesis.
ENGINE_VIEW_SOURCE ?= 6_final

engine-views: $(ENGINE_RESULTS)/pipit_engine_fast.lib

$(ENGINE_RESULTS)/pipit_engine_fast.lib: $(ENGINE_RESULTS)/$(ENGINE_VIEW_SOURCE).odb \
		$(PIPIT_ROOT)/flow/pipit_engine/abstract.py $(if $(filter 6_final,$(ENGINE_VIEW_SOURCE)),$(ENGINE_RESULTS)/6_eco.done)
	$(ENGINE_FLOW) do-generate_abstract ABSTRACT_SOURCE=$(ENGINE_VIEW_SOURCE) CORNERS=slow
	$(ENGINE_FLOW) do-generate_abstract ABSTRACT_SOURCE=$(ENGINE_VIEW_SOURCE) CORNERS=typical
	$(ENGINE_FLOW) do-generate_abstract ABSTRACT_SOURCE=$(ENGINE_VIEW_SOURCE) CORNERS=fast
	ABSTRACT_DB=$(ENGINE_RESULTS)/$(ENGINE_VIEW_SOURCE).odb ABSTRACT_LEF=$(ENGINE_RESULTS)/pipit_engine.lef \
		$(OPENROAD) -python -no_init -exit $(PIPIT_ROOT)/flow/pipit_engine/abstract.py

$(ENGINE_RESULTS)/5_route.odb:
	$(ENGINE_FLOW) route

$(ENGINE_RESULTS)/6_final.odb:
	$(ENGINE_FLOW) finish

top-synth: engine-views
	$(TOP_FLOW) synth

top-floorplan: engine-views
	$(TOP_FLOW) floorplan

top-place: engine-views
	$(TOP_FLOW) place

top-cts: engine-views
	$(TOP_FLOW) cts

# global route alone, to judge overflow and slack before detailed routing
top-grt: engine-views
	$(TOP_FLOW) grt

top-route: engine-views
	$(TOP_FLOW) route

top-final: engine-views
	$(TOP_FLOW) finish

# closing step on the routed top, as on the engine: flow/common/eco_final.tcl
# lists the hold endpoints at the fast corner, in the functional and the
# shift mode, and mends them, with the slew pins, at the slow one, one
# corner a session, for at most three rounds, routing only the nets it
# touched; the GDS follows the last round.
top-eco: $(TOP_RESULTS)/6_eco.done

$(TOP_RESULTS)/6_eco.done: $(TOP_RESULTS)/5_route.odb $(PIPIT_ROOT)/flow/common/eco_final.tcl
	$(TOP_FLOW) finish
	$(call eco_final_rounds,$(TOP_FLOW),$(TOP_RESULTS),shift)
	touch $@

# global route of the placed database, for congestion only
engine-congestion:
	CONGESTION_DB=$(ENGINE_RESULTS)/3_place.odb CONGESTION_REPORT=$(ENGINE_REPORTS)/3_congestion.rpt \
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 \
	$(OPENROAD) -no_init -exit -threads $(FLOW_THREADS) flow/common/congestion.tcl \
		> $(ENGINE_REPORTS)/3_congestion.log 2>&1

top-congestion:
	CONGESTION_DB=$(TOP_RESULTS)/3_place.odb CONGESTION_REPORT=$(TOP_REPORTS)/3_congestion.rpt \
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	$(OPENROAD) -no_init -exit -threads $(FLOW_THREADS) flow/common/congestion.tcl \
		> $(TOP_REPORTS)/3_congestion.log 2>&1

# routing demand against supply at the placed top's cuts (runs/top_route.rst)
top-cuts:
	CUTS_DB=$(TOP_RESULTS)/3_place.odb CUTS_REPORT=$(TOP_REPORTS)/3_cuts.txt \
	$(OPENROAD) -no_init -exit scripts/route_cuts.tcl > $(TOP_REPORTS)/3_cuts.log 2>&1

# layout pictures of the placed levels
engine-image:
	LAYOUT_DB=$(ENGINE_RESULTS)/3_place.odb LAYOUT_SHAPES=$(ENGINE_REPORTS)/3_place.shapes \
		$(OPENROAD) -no_init -exit flow/common/layout_dump.tcl > /dev/null
	$(KLAYOUT) -zz -r flow/common/layout_image.py -rd shapes=$(ENGINE_REPORTS)/3_place.shapes \
		-rd congestion=$(wildcard $(ENGINE_REPORTS)/3_congestion.rpt) -rd image=doc/images/pipit_engine_place.png -rd width=900 -rd height=1300

top-image:
	LAYOUT_DB=$(TOP_RESULTS)/3_place.odb LAYOUT_SHAPES=$(TOP_REPORTS)/3_place.shapes \
		$(OPENROAD) -no_init -exit flow/common/layout_dump.tcl > /dev/null
	$(KLAYOUT) -zz -r flow/common/layout_image.py -rd shapes=$(TOP_REPORTS)/3_place.shapes \
		-rd congestion=$(wildcard $(TOP_REPORTS)/3_congestion.rpt) -rd image=doc/images/pipit_top_place.png -rd width=1700 -rd height=1000

# the top after its global route, with the route's overflow
top-grt-image:
	LAYOUT_DB=$(TOP_RESULTS)/5_1_grt.odb LAYOUT_SHAPES=$(TOP_REPORTS)/5_1_grt.shapes \
		$(OPENROAD) -no_init -exit flow/common/layout_dump.tcl > /dev/null
	$(KLAYOUT) -zz -r flow/common/layout_image.py -rd shapes=$(TOP_REPORTS)/5_1_grt.shapes \
		-rd congestion=$(wildcard $(TOP_REPORTS)/congestion.rpt) -rd image=doc/images/pipit_top_global_route.png -rd width=1700 -rd height=1000

check-floorplan:
	LEVEL=pipit_engine RESULTS_DIR=$(ENGINE_RESULTS) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
	LEVEL=pipit_top RESULTS_DIR=$(TOP_RESULTS) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# every spoiled case must be rejected
check-floorplan-cases:
	for case in tests/cases/floorplan_*/case.tcl; do \
		level=$$(cat $$(dirname $$case)/level); \
		log=build/$$(basename $$(dirname $$case)).log; \
		if LEVEL=$$level RESULTS_DIR=$(PIPIT_ROOT)/build/flow/$$level/results/asap7/$$level/base CHECK_CASE=$$case \
			$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $$log 2>&1 \
			|| ! grep -q "floorplan checks failed" $$log; then \
			echo "$$case: not rejected"; exit 1; \
		fi; \
		echo "$$case: rejected"; grep "^FAIL" $$log; \
	done

# the global route's clock detour check on a global-routed database (the
# engine's by default), and its spoiled case, which must fail
CLOCK_DETOUR_DB ?= $(ENGINE_RESULTS)/5_1_grt.odb
clock-detour-cases:
	DETOUR_DB=$(CLOCK_DETOUR_DB) $(OPENROAD) -no_init -exit scripts/check_clock_detours.tcl
	for case in tests/cases/clock_detour_*/case.tcl; do \
		log=build/$$(basename $$(dirname $$case)).log; \
		if DETOUR_DB=$(CLOCK_DETOUR_DB) DETOUR_CASE=$$case \
			$(OPENROAD) -no_init -exit scripts/check_clock_detours.tcl > $$log 2>&1 \
			|| ! grep -q "^FAIL clock detours" $$log; then \
			echo "$$case: not rejected"; exit 1; \
		fi; \
		echo "$$case: rejected"; grep "^FAIL" $$log; \
	done

early: early-engine early-top

early-engine:
	signoff run -j $(FLOW_THREADS) signoff/pipit_engine.toml --early $(ENGINE_RESULTS)/3_place.odb --out build/signoff/pipit_engine.early

early-top:
	signoff run -j $(FLOW_THREADS) signoff/pipit_top.toml --early $(TOP_RESULTS)/3_place.odb --out build/signoff/pipit_top.early
