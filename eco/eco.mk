# ECO revision of every level: hold uncertainty 10 ps and transition 90 ps on the routed base
# Each level's ECO reads $(BUILD)/LEVEL/11_final.odb and its SPEF, and writes the same files and
# views under $(ECO)/LEVEL, where the top's ECO finds the ECO'd partitions' views. The rules keep
# to the layout's content stamps, CPU sets and thread counts.

ECO := $(BUILD)/eco
ECO_LEVELS := lane gate engine

# One ECO session: level, script, environment, log name
define eco_stage
	@mkdir -p $(ECO)/$(1)
	LEVEL=$(1) BUILD_DIR=$(ECO)/$(1) BASE_DIR=$(BUILD)/$(1) SDC_FILE=constraints/$(1).sdc DESIGN_REVISION=eco \
	  PNR_THREADS=$(PNR_THREADS_$(1)) $(3) taskset -c $(PNR_CPUS_$(1)) $(ROUTER_COMMAND) -threads $(PNR_THREADS_$(1)) \
	  $(2) > $(ECO)/$(1)/$(4).log 2>&1 || { tail -25 $(ECO)/$(1)/$(4).log; exit 1; }
endef

# What an ECO reads: its scripts and the flow scripts they source, the extraction script that the
# top's ECO runs in OpenROAD, and the base's routed database with the ECO'd partitions' views
eco_sources = $(call flow_closure,,eco/$(1).tcl eco/repair.tcl flow/common.tcl flow/$(1).tcl) \
  eco/extract.tcl constraints/$(1).sdc $(LAYOUT_HOOKS:$(CURDIR)/%=%)
eco_header = $(call router_header,$(1)); echo "extractor $$(openroad -version 2>&1)"
eco_reads = $(BUILD)/$(1)/11_final.odb $(BUILD)/$(1)/11_final.inputs $(BUILD)/$(1)/final.spef \
  $(foreach partition,$(PARTITIONS_$(1)),$(ECO)/$(partition)/views.inputs \
  $(addprefix $(ECO)/$(partition)/abstract/$(partition).,lef slow.lib fast.lib typical.lib))
eco_gds_reads = $(ECO)/$(1)/final.def $(ECO)/$(1)/eco.inputs $(foreach partition,$(PARTITIONS_$(1)),\
  $(ECO)/$(partition)/final.gds $(ECO)/$(partition)/gds.inputs $(ECO)/$(partition)/abstract/$(partition).lef)

define eco_rules
$(ECO)/$(1)/eco.inputs: $(BUILD)/$(1)/11_final.odb $(PARTITIONS_$(1):%=$(ECO)/%/abstract/routed) FORCE
	$$(call stamp,$$(call eco_header,$(1)),$$(call eco_sources,$(1)),$(call eco_reads,$(1)) \
	  $(BUILD)/$(1)/final.def,$$(@D)/11_final.odb)

$(ECO)/$(1)/11_final.odb: $(ECO)/$(1)/eco.inputs
	$$(call eco_stage,$(1),eco/$(1).tcl,,eco)
	@cp $$< $(ECO)/$(1)/eco.built

$(ECO)/$(1)/gds.inputs: $(ECO)/$(1)/11_final.odb $(PARTITIONS_$(1):%=$(ECO)/%/final.gds) FORCE
	$$(call stamp,echo "stream $$$$($(KLAYOUT) -v)",flow/stream.py,$(call eco_gds_reads,$(1)),$$(@D)/final.gds)

$(ECO)/$(1)/final.gds: $(ECO)/$(1)/gds.inputs
	$(KLAYOUT) -zz -r flow/stream.py -rd def_file=$(ECO)/$(1)/final.def -rd gds=$$@ \
	  -rd partitions="$(PARTITIONS_$(1):%=$(ECO)/%/final.gds)" > $(ECO)/$(1)/stream.log 2>&1 \
	  || { tail -25 $(ECO)/$(1)/stream.log; rm -f $$@; exit 1; }
	@cp $$< $(ECO)/$(1)/gds.built

# Views in one session a corner, from the ECO'd database and the eco constraints
$(ECO)/$(1)/views.inputs: $(ECO)/$(1)/11_final.odb FORCE
	$$(call stamp,$$(call router_header,$(1)),$$(call stage_sources,$(1),views),$(ECO)/$(1)/11_final.odb $(ECO)/$(1)/eco.inputs,$$(@D)/abstract/routed)

$(ECO)/$(1)/abstract/routed: $(ECO)/$(1)/views.inputs
	@mkdir -p $$(@D)
	$$(call eco_stage,$(1),flow/views.tcl,VIEW_CORNER=slow,views_slow)
	$$(call eco_stage,$(1),flow/views.tcl,VIEW_CORNER=fast,views_fast)
	$$(call eco_stage,$(1),flow/views.tcl,VIEW_CORNER=typical,views_typical)
	touch $$@
	@cp $$< $(ECO)/$(1)/views.built

.PHONY: eco-$(1) eco-check-macros-$(1) eco-signoff-$(1)
eco-$(1): $(ECO)/$(1)/final.gds $(ECO)/$(1)/abstract/routed

# Macros keep the base's place and orientation, which the frozen check does not judge alone
eco-check-macros-$(1): $(ECO)/$(1)/final.def
	scripts/check_macros_frozen.py $(BUILD)/$(1)/final.def $(ECO)/$(1)/final.def

eco-signoff-$(1): $(ECO)/$(1)/final.gds $(ECO)/$(1)/abstract/routed
	signoff run signoff/$(1)_eco.toml -D build=$(BUILD) -j $(SIGNOFF_CPUS) --out $(BUILD)/signoff/$(1)_eco $(SIGNOFF_ARGS)

endef

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_rules,$(level))))

# Sign-off of the ECO revision, partitions first, since the top's check of levels needs their
# passing runs on the same GDS. Every run goes on after a failure.
ECO_PARTITION_REPORTS := $(PARTITIONS_engine:%=$(BUILD)/signoff/%_eco/report.json)

eco-signoff-engine: $(ECO_PARTITION_REPORTS)

$(ECO_PARTITION_REPORTS): $(BUILD)/signoff/%_eco/report.json:
	$(MAKE) eco-signoff-$*

.PHONY: eco eco-signoff eco-check-macros
eco: $(ECO_LEVELS:%=eco-%)

eco-check-macros: $(ECO_LEVELS:%=eco-check-macros-%)

eco-signoff:
	$(MAKE) eco
	@failed=; for target in $(ECO_LEVELS:%=eco-signoff-%) eco-check-macros; do \
	  $(MAKE) $(ECO_PARTITION_REPORTS:%=-o %) $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "ECO sign-off failed:$$failed"; exit 1; fi
