# hand-off views of each level, collected into build/handoff
#
# ASAP7 has one set of extraction rules, so the one SPEF that the final
# report writes serves the slow, typical and fast corners alike; it is
# copied once for each so that every corner has its file. The SDC of each
# mode is the level's own constraints, as sign-off reads them.
HANDOFF = build/handoff

.PHONY: handoff handoff-engine handoff-top top-views

handoff: handoff-engine handoff-top

handoff_views = \
	$(1)/6_final.gds:$(2).gds \
	$(1)/$(2).lef:$(2).lef \
	$(1)/$(2)_slow.lib:$(2)_slow.lib \
	$(1)/$(2)_typical.lib:$(2)_typical.lib \
	$(1)/$(2)_fast.lib:$(2)_fast.lib \
	$(1)/6_final.v:$(2).v \
	$(1)/6_final.spef:$(2)_slow.spef \
	$(1)/6_final.spef:$(2)_typical.spef \
	$(1)/6_final.spef:$(2)_fast.spef \
	constraints/$(2).func.sdc:$(2).func.sdc \
	constraints/$(2).shift.sdc:$(2).shift.sdc

# every view must exist; a missing one stops the target
# arguments: folder, results, and the design when it differs from the folder
define handoff_copy
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)
	for pair in $(call handoff_views,$(2),$(or $(3),$(1))); do \
		source=$${pair%%:*}; target=$${pair##*:}; \
		if [ ! -s $$source ]; then echo "handoff $(1): $$source is missing"; exit 1; fi; \
		cp $$source $(HANDOFF)/$(1)/$$target; \
	done
	cd $(HANDOFF)/$(1) && sha256sum * > manifest.txt
	echo "handoff $(1): $$(($$(wc -l < $(HANDOFF)/$(1)/manifest.txt))) files in $(HANDOFF)/$(1)"
endef

handoff-engine: engine-views
	$(call handoff_copy,pipit_engine,$(ENGINE_RESULTS))

handoff-top: top-views
	$(call handoff_copy,pipit_top,$(TOP_RESULTS))

# the top's abstract and timing views, one corner a session, as for the engine
#
# The flow's abstract covers the notch on every layer, so
# flow/pipit_top/abstract.py cuts its obstructions to the L and gives the L
# as the footprint, and scripts/check_abstract.py holds the result to the
# notch and the output pins (make check-abstract-cases). TOP_VIEW_SOURCE
# lets a placed top stand in for the routed one.
TOP_VIEW_SOURCE ?= 6_final
KIT_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
abstract_write = ABSTRACT_DB=$(1) ABSTRACT_LEF=$(2) ABSTRACT_TECH_LEF=$(KIT_TECH_LEF) \
	$(OPENROAD) -python -no_init -exit $(PIPIT_ROOT)/flow/pipit_top/abstract.py
abstract_check = ABSTRACT_DB=$(1) ABSTRACT_LEF=$(2) ABSTRACT_TECH_LEF=$(KIT_TECH_LEF) \
	$(OPENROAD) -python -no_init -exit $(PIPIT_ROOT)/scripts/check_abstract.py

top-views: $(TOP_RESULTS)/pipit_top_fast.lib

$(TOP_RESULTS)/pipit_top_fast.lib: $(TOP_RESULTS)/$(TOP_VIEW_SOURCE).odb $(PIPIT_ROOT)/flow/pipit_top/abstract.py \
		$(PIPIT_ROOT)/scripts/check_abstract.py
	$(TOP_FLOW) do-generate_abstract ABSTRACT_SOURCE=$(TOP_VIEW_SOURCE) CORNERS=slow
	$(TOP_FLOW) do-generate_abstract ABSTRACT_SOURCE=$(TOP_VIEW_SOURCE) CORNERS=typical
	$(TOP_FLOW) do-generate_abstract ABSTRACT_SOURCE=$(TOP_VIEW_SOURCE) CORNERS=fast
	$(call abstract_write,$(TOP_RESULTS)/$(TOP_VIEW_SOURCE).odb,$(TOP_RESULTS)/pipit_top.lef) || { rm -f $@; exit 1; }
	$(call abstract_check,$(TOP_RESULTS)/$(TOP_VIEW_SOURCE).odb,$(TOP_RESULTS)/pipit_top.lef) || { rm -f $@; exit 1; }
