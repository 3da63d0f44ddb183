.PHONY: xcheck scan-sim-engine scan-sim-top

OWN_CHECKS = build/own_checks

# the top's rtl from reset in four states, and copies with one reset removed, which must fail
xcheck:
	scripts/xcheck_run.sh
	mkdir -p $(OWN_CHECKS)
	for case in tests/cases/xcheck_*; do \
		log=$(OWN_CHECKS)/$$(basename $$case).log; \
		if scripts/xcheck_run.sh $$case > $$log 2>&1 \
			|| ! grep -q "^xcheck failed" $$log || ! grep -q "^X on " $$log; then \
			echo "$$case: not rejected"; exit 1; \
		fi; \
		echo "$$case: rejected"; grep -m 2 "^X on " $$log; \
	done

# every scan chain of a level shifted in simulation, and netlists with a chain cut, which must fail
#
# SCAN_STAGE picks the databases. CI builds only to placement and shifts
# 3_place. Sign-off's own checks shift 6_final, which counts only once the
# closing step has ended after it, and revision B's final databases
# (scan-sim-engine-b, scan-sim-top-b).
SCAN_STAGE ?= 3_place
SCAN_LABEL ?= $(SCAN_STAGE)
SCAN_ENGINE_DB ?= $(ENGINE_RESULTS)/$(SCAN_STAGE).odb
SCAN_TOP_DB ?= $(TOP_RESULTS)/$(SCAN_STAGE).odb
SCAN_CLOSED = $(if $(filter 6_final,$(SCAN_STAGE)),$(ENGINE_RESULTS)/6_eco.done $(if $(filter pipit_top,$(SCAN_LEVEL)),$(TOP_RESULTS)/6_eco.done))
scan_sim = SCAN_ENGINE_DB=$(SCAN_ENGINE_DB) SCAN_TOP_DB=$(SCAN_TOP_DB) SCAN_LABEL=$(SCAN_LABEL) \
	scripts/scan_sim_run.sh $(SCAN_LEVEL)

.PHONY: scan-sim-engine-b scan-sim-top-b

scan-sim-engine: SCAN_LEVEL = pipit_engine
scan-sim-engine: SCAN_CASES = tests/cases/scan_engine_*
scan-sim-top: SCAN_LEVEL = pipit_top
scan-sim-top: SCAN_CASES = tests/cases/scan_top_*

scan-sim-engine scan-sim-top:
	for done in $(SCAN_CLOSED); do \
		[ $$done -nt $$(dirname $$done)/6_final.odb ] \
			|| { echo "scan sim: $$(dirname $$done)/6_final.odb has no closing step after it"; exit 1; }; \
	done
	$(scan_sim)
	mkdir -p $(OWN_CHECKS)
	for case in $(SCAN_CASES); do \
		log=$(OWN_CHECKS)/$$(basename $$case)_$(SCAN_LABEL).log; \
		if $(scan_sim) $$case > $$log 2>&1 \
			|| ! grep -q "^scan sim failed" $$log || ! grep -q "bits differ" $$log; then \
			echo "$$case: not rejected"; exit 1; \
		fi; \
		echo "$$case: rejected"; grep "bits differ" $$log; \
	done

# revision B's final engine, and its top with B's engines in it
scan-sim-engine-b scan-sim-top-b: scan-sim-%-b:
	$(MAKE) --no-print-directory scan-sim-$* SCAN_LABEL=6_final_b SCAN_CLOSED= \
		SCAN_ENGINE_DB=$(RESPIN_B)/6_final.odb SCAN_TOP_DB=$(RESPIN_TOP_B)/6_final.odb

# a make variable of a level's ORFS configuration, as the platform expands it
orfs_variable = $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile PIPIT_ROOT=$(CURDIR) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk print-$(2) | sed 's/^$(2): //'

# spare area, distance and flops of both placed levels, and databases with spares taken away or unhooked, which must fail
SPARES_STAGE ?= 3_place
ENGINE_SPARES_DB ?= $(ENGINE_RESULTS)/$(SPARES_STAGE).odb
TOP_SPARES_DB ?= $(TOP_RESULTS)/$(SPARES_STAGE).odb
spares_check = LEVEL=$(1) SPARES_DB=$(2) SDC_FILE=constraints/$(1).func.sdc \
	LIB_FILES="$$($(call orfs_variable,$(1),SLOW_LIB_FILES))" \
	$(OPENROAD) -no_init -exit -threads 1 scripts/check_spares.tcl

.PHONY: check-spares check-spares-cases

check-spares:
	mkdir -p $(OWN_CHECKS)
	status=0; \
	$(call spares_check,pipit_engine,$(ENGINE_SPARES_DB)) > $(OWN_CHECKS)/spares_pipit_engine.log 2>&1 || status=1; \
	grep -E "^(ok|FAIL|note) |^type|^[0-9]+ +[0-9]|spare checks" $(OWN_CHECKS)/spares_pipit_engine.log; \
	$(call spares_check,pipit_top,$(TOP_SPARES_DB)) > $(OWN_CHECKS)/spares_pipit_top.log 2>&1 || status=1; \
	grep -E "^(ok|FAIL|note) |^type|^[0-9]+ +[0-9]|spare checks" $(OWN_CHECKS)/spares_pipit_top.log; \
	exit $$status
	$(MAKE) --no-print-directory check-spares-cases

check-spares-cases:
	mkdir -p $(OWN_CHECKS)
	for case in tests/cases/spares_*; do \
		level=$$(cat $$case/level); \
		database=$$(if [ $$level = pipit_engine ]; then echo $(ENGINE_SPARES_DB); else echo $(TOP_SPARES_DB); fi); \
		log=$(OWN_CHECKS)/$$(basename $$case).log; \
		if CHECK_CASE=$$case/case.tcl $(call spares_check,$$level,$$database) > $$log 2>&1 \
			|| ! grep -q "spare checks failed" $$log || ! grep -Eq -f $$case/expect $$log; then \
			echo "$$case: not rejected"; exit 1; \
		fi; \
		echo "$$case: rejected"; grep -E -m 2 -f $$case/expect $$log; \
	done

# overflow in each channel of the flow's global route after the tree, and
# spoiled copies of a congested report and log, which must fail
#
# The flow's route lets M8 into the range so that M7 over the engines gets
# capacity (pipit_top/global_route.tcl). The route of the placed database
# (make top-congestion) has no such step and counts none there (T69: 779
# tracks over the engines against none in the flow's route), so it serves
# only as the congested input that the spoiled cases start from.
CHANNELS_DB ?= $(TOP_RESULTS)/3_place.odb
CHANNELS_REPORT ?= $(TOP_REPORTS)/congestion.rpt
CHANNELS_LOG ?= $(TOP_WORK)/logs/asap7/pipit_top/base/5_1_grt.log
CHANNELS_CASE_REPORT ?= $(TOP_REPORTS)/3_congestion.rpt
CHANNELS_CASE_LOG ?= $(TOP_REPORTS)/3_congestion.log
CHANNELS_WORK = $(OWN_CHECKS)/channels
channels_check = PLACED_DB=$(CHANNELS_DB) CONGESTION_REPORT=$(1) CONGESTION_LOG=$(2) \
	$(OPENROAD) -no_init -exit -threads 1 scripts/check_channels.tcl

.PHONY: top-channels top-channels-cases

$(CHANNELS_CASE_LOG):
	$(MAKE) --no-print-directory top-congestion

top-channels:
	$(call channels_check,$(CHANNELS_REPORT),$(CHANNELS_LOG))
	$(MAKE) --no-print-directory top-channels-cases

# The control is the same log with its final table at zero and no report,
# which is what GRT leaves after a clean route. It must pass.
top-channels-cases: $(CHANNELS_CASE_LOG)
	rm -rf $(CHANNELS_WORK)
	mkdir -p $(CHANNELS_WORK)
	sed -E '/GRT-0096/,/^Total/ s@[0-9]+ +/ +[0-9]+ +/ +[0-9]+$$@0 /  0 /  0@' $(CHANNELS_CASE_LOG) > $(CHANNELS_WORK)/clean.log
	if ! $(call channels_check,$(CHANNELS_WORK)/none.rpt,$(CHANNELS_WORK)/clean.log) > $(CHANNELS_WORK)/clean_route.log 2>&1; then \
		echo "clean route: rejected"; grep "^FAIL" $(CHANNELS_WORK)/clean_route.log; exit 1; \
	fi
	echo "clean route: passed"
	for case in tests/cases/channels_*; do \
		out=$(CHANNELS_WORK)/$$(basename $$case); \
		log=$$out.log; \
		mkdir -p $$out; \
		REPORT=$(CHANNELS_CASE_REPORT) LOG=$(CHANNELS_CASE_LOG) CLEAN_LOG=$(CHANNELS_WORK)/clean.log OUT=$$out bash $$case/case.sh; \
		if $(call channels_check,$$out/3_congestion.rpt,$$out/3_congestion.log) > $$log 2>&1 \
			|| ! grep -q "channel checks failed" $$log || ! grep -Eq -f $$case/expect $$log; then \
			echo "$$case: not rejected"; exit 1; \
		fi; \
		echo "$$case: rejected"; grep -E -m 2 -f $$case/expect $$log; \
	done

# the top and its eight engines timed flat with their parasitics, one corner a run in both modes, and spoiled inputs, which must fail
FLAT_STAGE ?= 6_final
FLAT_TOP_NETLIST ?= $(TOP_RESULTS)/$(FLAT_STAGE).v
FLAT_ENGINE_NETLIST ?= $(ENGINE_RESULTS)/$(FLAT_STAGE).v
FLAT_TOP_SPEF ?= $(TOP_RESULTS)/$(FLAT_STAGE).spef
FLAT_ENGINE_SPEF ?= $(ENGINE_RESULTS)/$(FLAT_STAGE).spef
FLAT_PROPAGATED ?= 1
FLAT_WORK = $(OWN_CHECKS)/flat_timing
STA ?= sta

# The kit's lists come from the engine's configuration, whose macro views
# are the memories. The top's lists would bring the engine's abstract.
flat_inputs = CORNER=$(1) MODE=$(2) SDC_FILE=constraints/pipit_top.$(2).sdc \
	LIB_FILES="$$($(call orfs_variable,pipit_engine,$(shell echo $(1) | tr a-z A-Z)_LIB_FILES))" \
	TOP_NETLIST=$(FLAT_TOP_NETLIST) ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) \
	TOP_SPEF=$(FLAT_TOP_SPEF) ENGINE_SPEF=$(FLAT_ENGINE_SPEF) PROPAGATED=$(FLAT_PROPAGATED)

.PHONY: flat-timing flat-timing-cases

flat-timing:
	mkdir -p $(FLAT_WORK)
	status=0; \
	for run in "slow func" "fast func" "slow shift" "fast shift"; do \
		set -- $$run; \
		log=$(FLAT_WORK)/$$2_$$1.log; \
		if [ $$1 = slow ]; then \
			$(call flat_inputs,slow,$$2) $(STA) -no_init -exit scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
		else \
			$(call flat_inputs,fast,$$2) $(STA) -no_init -exit scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
		fi; \
		grep -E "^(ok|FAIL|note) |^  (endpoints in|gen_engine|pipit_)|flat timing checks" $$log; \
	done; \
	exit $$status
	$(MAKE) --no-print-directory flat-timing-cases

flat-timing-cases:
	mkdir -p $(FLAT_WORK)
	for case in tests/cases/flat_timing_*; do \
		out=$(FLAT_WORK)/$$(basename $$case); \
		log=$$out.log; \
		mkdir -p $$out; \
		if ( export $(call flat_inputs,slow,func) OUT=$$out FLAT_DESIGN=pipit_top; \
			. $$case/case.sh; \
			$(STA) -no_init -exit scripts/flat_timing.tcl ) > $$log 2>&1 \
			|| ! grep -q "flat timing checks failed" $$log || ! grep -Eq -f $$case/expect $$log; then \
			echo "$$case: not rejected"; exit 1; \
		fi; \
		echo "$$case: rejected"; grep -E -m 2 -f $$case/expect $$log; \
	done

# the top's abstract against its database, a parent routed to its output
# pins, and the flow's own abstract and one with a pin short of the notch,
# which must fail
#
# The parent reads a copy of the kit's technology LEF with its OVERLAP layer,
# which the kit leaves commented out, so that the block's footprint is the L.
TOP_ABSTRACT_DB ?= $(TOP_RESULTS)/$(TOP_VIEW_SOURCE).odb
TOP_ABSTRACT_LEF ?= $(TOP_RESULTS)/pipit_top.lef
ABSTRACT_WORK = $(OWN_CHECKS)/abstract
ABSTRACT_CASE = tests/cases/abstract_flow
parent_route = PARENT_TECH_LEF=$(ABSTRACT_WORK)/tech_overlap.lef PARENT_BLOCK_LEF=$(2) PARENT_BLOCK=$(1) \
	PARENT_CELL_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	PARENT_GAP=$(3) PARENT_DIR=$(4) PARENT_OFFSET=$(or $(5),0) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	$(OPENROAD) -no_init -exit -threads $(FLOW_THREADS) $(PIPIT_ROOT)/scripts/parent_route.tcl

abstract_outline = $(KLAYOUT) -zz -r $(PIPIT_ROOT)/scripts/abstract_outline.py \
	-rd tech=$(ABSTRACT_WORK)/tech_overlap.lef -rd lef=$(2) -rd block=$(1)

.PHONY: check-abstract check-abstract-cases parent-route-top

check-abstract:
	$(call abstract_check,$(TOP_ABSTRACT_DB),$(TOP_ABSTRACT_LEF))

$(ABSTRACT_WORK)/tech_overlap.lef: $(KIT_TECH_LEF)
	mkdir -p $(ABSTRACT_WORK)
	sed -e 's/^#LAYER OVERLAP$$/LAYER OVERLAP/' -e 's/^#  TYPE OVERLAP ;$$/  TYPE OVERLAP ;/' \
		-e 's/^#END OVERLAP$$/END OVERLAP/' $< > $@.new
	test $$(grep -c -e '^LAYER OVERLAP$$' -e '^  TYPE OVERLAP ;$$' -e '^END OVERLAP$$' $@.new) -eq 3
	mv $@.new $@

# The buffer manager's stand-in stands 10 um east of the notch's edge, so
# that each of the 147 nets runs up to 90 um along that channel before it
# turns west.
#
# The global router takes a pin's side from the block's bounding box and so
# gives the out_ pins no access allowance. With a gcell edge less than 0.1 um
# west of the notch's edge, every pin lay in a gcell wholly inside the L and
# the route counted overflow around the pins, although the detailed route
# was clean (188 with the block at the parent's origin, 182 at 0.048 um). The block therefore stands 0.432 um east of the parent's origin,
# on the site and M5 track grid, which puts the notch's edge 0.444 um into
# its gcell.
TOP_PARENT_OFFSET ?= 0.432

parent-route-top: $(ABSTRACT_WORK)/tech_overlap.lef
	rm -rf $(ABSTRACT_WORK)/parent_top
	mkdir -p $(ABSTRACT_WORK)/parent_top
	$(call parent_route,pipit_top,$(TOP_ABSTRACT_LEF),10,$(ABSTRACT_WORK)/parent_top,$(TOP_PARENT_OFFSET)) \
		> $(ABSTRACT_WORK)/parent_top.log 2>&1 || { tail -5 $(ABSTRACT_WORK)/parent_top.log; exit 1; }
	grep -E "FLW-096[24]|^parent route" $(ABSTRACT_WORK)/parent_top.log
	$(call abstract_outline,pipit_top,$(TOP_ABSTRACT_LEF))

check-abstract-cases: $(ABSTRACT_WORK)/tech_overlap.lef
	rm -rf $(ABSTRACT_WORK)/cases $(ABSTRACT_WORK)/parent_mini $(ABSTRACT_WORK)/parent_flow
	mkdir -p $(ABSTRACT_WORK)/cases $(ABSTRACT_WORK)/parent_mini $(ABSTRACT_WORK)/parent_flow
	cp $(ABSTRACT_CASE)/flow.lef $(ABSTRACT_WORK)/mini.lef
	$(call abstract_write,$(ABSTRACT_CASE)/case.def,$(ABSTRACT_WORK)/mini.lef) > $(ABSTRACT_WORK)/mini_write.log 2>&1 \
		|| { grep abstract.py $(ABSTRACT_WORK)/mini_write.log; exit 1; }
	$(call abstract_check,$(ABSTRACT_CASE)/case.def,$(ABSTRACT_WORK)/mini.lef) > $(ABSTRACT_WORK)/mini.log 2>&1 \
		|| { grep -E "^(ok|FAIL) |abstract checks" $(ABSTRACT_WORK)/mini.log; exit 1; }
	grep "abstract checks passed" $(ABSTRACT_WORK)/mini.log
	$(call abstract_outline,mini,$(ABSTRACT_WORK)/mini.lef)
	$(call parent_route,mini,$(ABSTRACT_WORK)/mini.lef,2,$(ABSTRACT_WORK)/parent_mini) \
		> $(ABSTRACT_WORK)/parent_mini.log 2>&1 || { tail -5 $(ABSTRACT_WORK)/parent_mini.log; exit 1; }
	grep "^parent route" $(ABSTRACT_WORK)/parent_mini.log
	if PARENT_NOTCH="12.096 5.4" $(call parent_route,mini,$(ABSTRACT_CASE)/flow.lef,2,$(ABSTRACT_WORK)/parent_flow) \
		> $(ABSTRACT_WORK)/parent_flow.log 2>&1; then \
		echo "$(ABSTRACT_CASE): parent route not rejected"; exit 1; \
	fi
	echo "$(ABSTRACT_CASE): parent route rejected"; grep -E "^Total .*/|ERROR" $(ABSTRACT_WORK)/parent_flow.log
	if $(call abstract_outline,mini,$(ABSTRACT_CASE)/flow.lef) > $(ABSTRACT_WORK)/outline_flow.log 2>&1; then \
		echo "$(ABSTRACT_CASE): outline not rejected"; exit 1; \
	fi
	echo "$(ABSTRACT_CASE): outline rejected"; head -1 $(ABSTRACT_WORK)/outline_flow.log
	for case in tests/cases/abstract_*; do \
		lef=$(ABSTRACT_WORK)/cases/$$(basename $$case).lef; \
		log=$(ABSTRACT_WORK)/cases/$$(basename $$case).log; \
		if [ -e $$case/case.sed ]; then sed -f $$case/case.sed $(ABSTRACT_WORK)/mini.lef > $$lef; else cp $$case/flow.lef $$lef; fi; \
		if cmp -s $$lef $(ABSTRACT_WORK)/mini.lef \
			|| $(call abstract_check,$(ABSTRACT_CASE)/case.def,$$lef) > $$log 2>&1 \
			|| ! grep -q "abstract checks failed" $$log || ! grep -Eq -f $$case/expect $$log; then \
			echo "$$case: not rejected"; exit 1; \
		fi; \
		echo "$$case: rejected"; grep -E -m 2 -f $$case/expect $$log; \
	done

# a respin's engine abstract against its base's (flow/pipit_engine/margin_compare.py):
# a shape taken out passes, an added shape or a moved pin is rejected
.PHONY: check-margin-cases
check-margin-cases:
	python3 flow/pipit_engine/margin_compare.py tests/cases/margin_removed/base.lef \
		tests/cases/margin_removed/respin.lef | grep -E -f tests/cases/margin_removed/expect
	for case in tests/cases/margin_added tests/cases/margin_pin_moved; do \
		if python3 flow/pipit_engine/margin_compare.py $$case/base.lef $$case/respin.lef > build/$$(basename $$case).log 2>&1 \
			|| ! grep -Eq -f $$case/expect build/$$(basename $$case).log; then \
			echo "$$case: not rejected"; exit 1; \
		fi; \
		echo "$$case: rejected"; grep -E -f $$case/expect build/$$(basename $$case).log; \
	done

# the top's drop with each engine's current spread over its supply pins
# (scripts/ir_spread.tcl), standing in for sign-off's drop analysis, which
# loads each engine at one point. The engine's power and own drop come from
# its sign-off run, the top's own power from the top's (its total less the
# engines), and the limit from the top's locked limits; ir-spread-cases must see a grid with nine in ten of engine 1's
# V6 arrays removed rejected.
IR_SPREAD_WORK = $(OWN_CHECKS)/ir_spread
IR_ENGINE_REPORT ?= build/signoff/pipit_engine/report.json
IR_TOP_REPORT ?= build/signoff/pipit_top/report.json
IR_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
ir_spread_figures = python3 -c 'import json, sys; \
	engine = json.load(open(sys.argv[1]))["checks"]; top = json.load(open(sys.argv[2]))["checks"]; \
	pe = engine["power"]["figures"]["power_mw"]["value"]; de = engine["ir"]["figures"]["ir_drop_pct"]["value"]; \
	pt = top["power"]["figures"]["power_mw"]["value"] - top["power"]["figures"]["macro_power_mw"]["value"]; \
	import tomllib; limit = tomllib.load(open(sys.argv[3], "rb"))["limits"]["ir_drop_pct"]; \
	print("IR_ENGINE_MW=%.4f IR_TOP_MW=%.4f IR_ENGINE_DROP=%.4f IR_LIMIT=%s" % (pe, pt, de, limit))' \
	$(IR_ENGINE_REPORT) $(IR_TOP_REPORT) signoff/pipit_top.limits.toml
# 0.7 V is the kit's nominal supply.
ir_spread = env $$($(ir_spread_figures)) IR_DB=$(IR_TOP_DB) IR_VOLTS=0.7 IR_OUT=$(1) $(2) \
	sh -c 'IR_PHASE=build $(OPENROAD) -no_init -exit scripts/ir_spread.tcl > $(1)/build.log 2>&1 \
		|| { tail -3 $(1)/build.log; exit 1; }; \
		IR_PHASE=solve $(OPENROAD) -no_init -threads 2 -exit scripts/ir_spread.tcl > $(1)/solve.log 2>&1'

.PHONY: ir-spread-top ir-spread-cases
ir-spread-top:
	rm -rf $(IR_SPREAD_WORK)/top && mkdir -p $(IR_SPREAD_WORK)/top
	$(call ir_spread,$(IR_SPREAD_WORK)/top) || { grep -E "^(ok|FAIL) |ir_spread" $(IR_SPREAD_WORK)/top/*.log; exit 1; }
	grep -E "^(ok|FAIL) |ir_spread" $(IR_SPREAD_WORK)/top/solve.log

ir-spread-cases:
	rm -rf $(IR_SPREAD_WORK)/cut_vias && mkdir -p $(IR_SPREAD_WORK)/cut_vias
	if $(call ir_spread,$(IR_SPREAD_WORK)/cut_vias,IR_CASE=cut_vias) \
		|| ! grep -q "^FAIL drop/" $(IR_SPREAD_WORK)/cut_vias/solve.log; then \
		echo "cut_vias: not rejected"; exit 1; \
	fi
	echo "cut_vias: rejected"; grep -E "^FAIL |case cut_vias" $(IR_SPREAD_WORK)/cut_vias/*.log
