RESPIN = build/respin
RESPIN_B = $(RESPIN)/pipit_engine_b
RESPIN_CHANGE = engine_threshold_step
RESPIN_BASE ?= build/flow/pipit_engine/results/asap7/pipit_engine/base
RESPIN_THREADS ?= 4

RESPIN_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(RESPIN_THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' DESIGN_CONFIG=$(PIPIT_ROOT)/flow/pipit_engine/config.mk \
	WORK_HOME=$(PIPIT_ROOT)/$(RESPIN)
RESPIN_FILES = $(shell sed -e 's@//.*@@' -e 's@\#.*@@' rtl/engine/files.f)
RESPIN_KEEP = u_sequencer.stalled u_sequencer.pass_end u_sequencer.begin_decode u_sequencer.kill \
	u_pipeline.u_histogram.next_threshold u_pipeline.u_histogram.threshold u_pipeline.u_histogram.pick

.PHONY: respin-engine respin-engine-proof respin-engine-signoff respin-engine-metal-only respin-engine-clean respin-engine-views
.PHONY: handoff-engine-b handoff-sdc-engine-b

respin-engine: $(RESPIN_B)/6_final.gds $(RESPIN)/timing.txt $(RESPIN)/tree/b/vectors.log

# revision A, as routed
$(RESPIN_B)/base/6_final.odb: $(RESPIN_BASE)/6_final.odb $(RESPIN_BASE)/6_eco.done
	mkdir -p $(@D)
	cp $(addprefix $(RESPIN_BASE)/,6_final.odb 6_final.sdc 6_final.gds 6_final.spef 1_2_yosys.v) $(@D)/

# both revisions' RTL, B with the change applied
$(RESPIN)/tree/b/rtl/engine/files.f: eco/$(RESPIN_CHANGE).patch
	rm -rf $(RESPIN)/tree/a $(RESPIN)/tree/b/rtl
	mkdir -p $(RESPIN)/tree/a $(RESPIN)/tree/b
	git archive HEAD rtl | tar -x -m -C $(RESPIN)/tree/a
	git archive HEAD rtl | tar -x -m -C $(RESPIN)/tree/b
	patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(RESPIN)/tree/b < eco/$(RESPIN_CHANGE).patch

# Revision B's bench, model, documents and vector sets beside its RTL, for
# designs/pipit_engine_b.json. The bench reads its sets from the project's
# root, so B's runs name B's sets with +cases.
RESPIN_BENCH_PATCHES = eco/$(RESPIN_CHANGE)_tb.patch eco/$(RESPIN_CHANGE)_doc.patch eco/respin/bench_cases.patch

$(RESPIN)/tree/b/vectors.log: $(RESPIN)/tree/b/rtl/engine/files.f $(RESPIN_BENCH_PATCHES)
	rm -rf $(addprefix $(RESPIN)/tree/b/,tb model doc tests)
	git archive HEAD tb model doc tests/cases | tar -x -m -C $(RESPIN)/tree/b
	for patch in $(RESPIN_BENCH_PATCHES); do \
		patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(RESPIN)/tree/b < $$patch || exit 1; \
	done
	cd $(RESPIN)/tree/b && python3 model/gen_vectors.py --root . > vectors.log.new 2>&1 \
		&& python3 model/check_model.py >> vectors.log.new 2>&1 || { tail -20 vectors.log.new; exit 1; }
	mv $@.new $@
	grep -E "codewords|model check" $@

# revision B through the flow's own synthesis, for the proof
$(RESPIN_B)/1_2_yosys.v: $(RESPIN)/tree/b/rtl/engine/files.f
	$(RESPIN_FLOW) FLOW_VARIANT=synth_b VERILOG_FILES="$(addprefix $(PIPIT_ROOT)/$(RESPIN)/tree/b/,$(RESPIN_FILES))" synth
	mkdir -p $(@D)
	cp $(RESPIN)/results/asap7/pipit_engine/synth_b/1_2_yosys.v $@

# revision A with its boundary signals named, to find them in the routed netlist
$(RESPIN)/reference_a.v: $(RESPIN)/tree/b/rtl/engine/files.f eco/respin/reference.tcl
	RESPIN_TREE=$(RESPIN)/tree/a RESPIN_REFERENCE=$@ RESPIN_KEEP="$(RESPIN_KEEP)" \
		yosys -q -c eco/respin/reference.tcl > $(RESPIN)/reference_a.log 2>&1

# the routed base's netlist and cell places
$(RESPIN_B)/base/6_final_a.v: $(RESPIN_B)/base/6_final.odb eco/respin/dump.tcl
	RESPIN_DB=$< RESPIN_NETLIST=$@ RESPIN_PLACES=$(RESPIN_B)/base/places.tsv \
		openroad -no_init -exit -threads 1 eco/respin/dump.tcl > $(RESPIN_B)/base/dump.log 2>&1

# The functional patch (changed registers, boundary nets, gates on spares),
# the rewiring, and the route of the touched nets alone. A spare that the
# router cannot reach past the held wiring is left out and the patch placed
# again, at most three times.
RESPIN_STEP = $(RESPIN_FLOW) FLOW_VARIANT=b RESULTS_DIR=$(PIPIT_ROOT)/$(RESPIN_B)

$(RESPIN)/routes.tcl: $(RESPIN)/reference_a.v $(RESPIN_B)/base/6_final_a.v $(RESPIN_B)/1_2_yosys.v \
		$(wildcard eco/respin/*.py) eco/respin/patch.v eco/respin/patch_synth.tcl eco/respin/respin.tcl
	mkdir -p $(RESPIN)/plan
	rm -f $@ $(RESPIN)/plan/avoid.txt
	for attempt in 1 2 3; do \
		python3 eco/respin/plan.py --reference $(RESPIN)/reference_a.v --netlist $(RESPIN_B)/base/6_final_a.v \
			--places $(RESPIN_B)/base/places.tsv --synth-a $(RESPIN_B)/base/1_2_yosys.v \
			--synth-b $(RESPIN_B)/1_2_yosys.v --avoid $(RESPIN)/plan/avoid.txt --out $(RESPIN)/plan \
			> $(RESPIN)/plan.log 2>&1 || { tail -20 $(RESPIN)/plan.log; exit 1; }; \
		grep -E "^(changed registers|site|  gates|new nets|spares left)" $(RESPIN)/plan.log; \
		$(RESPIN_STEP) RESPIN_PLAN=$(PIPIT_ROOT)/$(RESPIN)/plan/plan.tcl \
			run RUN_SCRIPT=$(PIPIT_ROOT)/eco/respin/respin.tcl RUN_LOG_NAME_STEM=6_respin > $(RESPIN)/respin.log 2>&1 \
			|| { tail -20 $(RESPIN)/respin.log; exit 1; }; \
		grep -E "FLW-099" $(RESPIN)/respin.log; \
		rm -f $(RESPIN)/blocked.txt; \
		if $(RESPIN_STEP) RESPIN_ROUTES=$(PIPIT_ROOT)/$@ RESPIN_BLOCKED=$(PIPIT_ROOT)/$(RESPIN)/blocked.txt \
			run RUN_SCRIPT=$(PIPIT_ROOT)/eco/respin/route.py RUN_LOG_NAME_STEM=6_respin_route \
			> $(RESPIN)/route.log 2>&1; then \
			grep -E "FLW-099" $(RESPIN)/route.log; grep -E "DRT-0199" $(RESPIN)/route.log | tail -1; exit 0; \
		fi; \
		grep -h "route ends with" $(RESPIN)/route.log; \
		[ -s $(RESPIN)/blocked.txt ] || exit 1; \
		cat $(RESPIN)/blocked.txt >> $(RESPIN)/plan/avoid.txt; \
	done; \
	exit 1

# The splice runs the router's own check on the new wires' tiles and lists
# every spot where a new wire breaks a rule beside a held one.
RESPIN_SPOTS = $(RESPIN)/reports/asap7/pipit_engine/b/6_respin_spots.txt

$(RESPIN_B)/6_1_fill.odb: $(RESPIN)/routes.tcl eco/respin/splice.tcl
	$(RESPIN_STEP) RESPIN_ROUTES=$(PIPIT_ROOT)/$< \
		run RUN_SCRIPT=$(PIPIT_ROOT)/eco/respin/splice.tcl RUN_LOG_NAME_STEM=6_respin_splice > $(RESPIN)/splice.log 2>&1 \
		|| { tail -20 $(RESPIN)/splice.log; exit 1; }
	grep -E "FLW-098" $(RESPIN)/splice.log
	cat $(RESPIN_SPOTS)

# the flow's final report (extraction, 6_final.odb and .v) and its GDS merge
$(RESPIN_B)/6_final.odb: $(RESPIN_B)/6_1_fill.odb
	cp $(RESPIN_B)/6_1_fill.sdc $(RESPIN_B)/6_final.sdc
	$(RESPIN_STEP) do-6_report > $(RESPIN)/report.log 2>&1 \
		|| { tail -20 $(RESPIN)/report.log; exit 1; }

$(RESPIN_B)/6_final.gds: $(RESPIN_B)/6_final.odb
	$(RESPIN_STEP) do-gds > $(RESPIN)/gds.log 2>&1 \
		|| { tail -20 $(RESPIN)/gds.log; exit 1; }

# both revisions on their own extraction, with sign-off's constraints
$(RESPIN)/timing.txt: $(RESPIN_B)/6_final.odb eco/respin/timing.tcl
	for revision in a b; do \
		if [ $$revision = a ]; then database=base/6_final.odb; spef=base/6_final.spef; \
		else database=6_final.odb; spef=6_final.spef; fi; \
		$(RESPIN_STEP) RESPIN_TIMING_DB=$$database \
			RESPIN_TIMING_SPEF=$$spef RESPIN_TIMING_LABEL=$$revision \
			RESPIN_TIMING_REPORT=$(PIPIT_ROOT)/$(RESPIN)/timing_$$revision.txt \
			run RUN_SCRIPT=$(PIPIT_ROOT)/eco/respin/timing.tcl RUN_LOG_NAME_STEM=6_timing_$$revision \
			> $(RESPIN)/timing_$$revision.log 2>&1 || { tail -20 $(RESPIN)/timing_$$revision.log; exit 1; }; \
	done
	cat $(RESPIN)/timing_a.txt $(RESPIN)/timing_b.txt | tee $@

# the proof against revision B's synthesis, and the layout against its start
respin-engine-proof: $(RESPIN_B)/6_final.gds
	$(SIGNOFF) run signoff/pipit_engine_b.toml --only equiv,frozen -j $(RESPIN_THREADS) \
		--out build/signoff/pipit_engine_b.proof

# every check on revision B, its bench and workload from designs/pipit_engine_b.json
respin-engine-signoff: $(RESPIN_B)/6_final.gds $(RESPIN)/tree/b/vectors.log
	$(SIGNOFF) run signoff/pipit_engine_b.toml -j $(RESPIN_THREADS) --out build/signoff/pipit_engine_b

# the same cells in the same places as revision A, and nothing changed below M1
respin-engine-metal-only: $(RESPIN_B)/6_final.gds
	$(MAKE) --no-print-directory check-metal-only METAL_ONLY_WORK=$(RESPIN)/metal_only TOP_CELL=pipit_engine \
		BASE_DB=$(RESPIN_BASE)/6_final.odb BASE_GDS=$(RESPIN_BASE)/6_final.gds \
		RESPIN_DB=$(RESPIN_B)/6_final.odb RESPIN_GDS=$(RESPIN_B)/6_final.gds \
		> $(RESPIN)/metal_only.log 2>&1 || { tail -20 $(RESPIN)/metal_only.log; exit 1; }
	grep -E "^(layer |gds:|instances:|metal-only)| yes " $(RESPIN)/metal_only.log

respin-engine-clean:
	rm -rf $(RESPIN)

# revision B's abstract and timing views, one corner a session, and its hand-off
respin-engine-views: $(RESPIN_B)/pipit_engine_fast.lib

$(RESPIN_B)/pipit_engine_fast.lib: $(RESPIN_B)/6_final.gds $(PIPIT_ROOT)/flow/pipit_engine/abstract.py
	$(RESPIN_STEP) do-generate_abstract ABSTRACT_SOURCE=6_final CORNERS=slow
	$(RESPIN_STEP) do-generate_abstract ABSTRACT_SOURCE=6_final CORNERS=typical
	$(RESPIN_STEP) do-generate_abstract ABSTRACT_SOURCE=6_final CORNERS=fast
	ABSTRACT_DB=$(RESPIN_B)/6_final.odb ABSTRACT_LEF=$(RESPIN_B)/pipit_engine.lef \
		ABSTRACT_BASE_LEF=$(RESPIN_BASE)/pipit_engine.lef \
		$(OPENROAD) -python -no_init -exit $(PIPIT_ROOT)/flow/pipit_engine/abstract.py

handoff-engine-b: respin-engine-views
	$(MAKE) --no-print-directory handoff-sdc-engine-b
	$(call handoff_copy,pipit_engine_b,$(RESPIN_B),pipit_engine)

handoff-sdc-engine-b: $(RESPIN_B)/6_final.gds
	$(call handoff_sdc,pipit_engine_b,$(RESPIN_B),pipit_engine,$(RESPIN_STEP))

