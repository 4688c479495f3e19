# Hand-off of the base and eco revisions of every level to the chip team

HANDOFF := $(BUILD)/handoff
REVISIONS := base eco
MODES := func shift
HANDOFF_CORNERS := ss tt ff
VIEW_ss := slow
VIEW_tt := typical
VIEW_ff := fast
LEVEL_DIR_base = $(BUILD)/$(1)
LEVEL_DIR_eco = $(ECO)/$(1)

# Extraction rules of each corner, in the platform folder
# A level hands off one SPEF a rule set. ASAP7 has a single set for every corner, so each level
# gets one SPEF, named without a corner. Rules that differ by corner give a file a corner.
EXTRACTION_RULES_ss ?= rcx_patterns.rules
EXTRACTION_RULES_tt ?= rcx_patterns.rules
EXTRACTION_RULES_ff ?= rcx_patterns.rules
extraction_sets := $(sort $(foreach corner,$(HANDOFF_CORNERS),$(EXTRACTION_RULES_$(corner))))
SPEF_CORNERS := $(if $(word 2,$(extraction_sets)),$(HANDOFF_CORNERS),any)
spef_suffix = $(if $(filter any,$(1)),spef,$(1).spef)
handoff_header = echo "router $$($(ROUTER_VERSION) 2>&1)"; echo "rules $(foreach corner,$(HANDOFF_CORNERS),$(EXTRACTION_RULES_$(corner)))"

# One hand-off session: level, revision, script, environment, log name
# The blank first line lets a foreach give one recipe line a session.
define handoff_stage

	LEVEL=$(1) BUILD_DIR=$(call LEVEL_DIR_$(2),$(1)) SDC_FILE=constraints/$(1).sdc DESIGN_REVISION=$(2) \
	  PNR_THREADS=$(PNR_THREADS_$(1)) $(4) taskset -c $(PNR_CPUS_$(1)) $(ROUTER_COMMAND) -threads $(PNR_THREADS_$(1)) \
	  flow/$(3).tcl > $(call LEVEL_DIR_$(2),$(1))/handoff/$(5).log 2>&1 \
	  || { tail -25 $(call LEVEL_DIR_$(2),$(1))/handoff/$(5).log; exit 1; }
endef

handoff_sources = $(call flow_closure,,flow/handoff_spef.tcl flow/handoff_sdc.tcl flow/common.tcl flow/$(1).tcl) \
  constraints/$(1).sdc
handoff_reads = $(2)/11_final.odb $(foreach partition,$(PARTITIONS_$(1)),$(foreach corner,$(HANDOFF_CORNERS),\
  $(dir $(2))$(partition)/abstract/$(partition).$(VIEW_$(corner)).lib))
spef_rules = $(if $(filter any,$(1)),$(firstword $(extraction_sets)),$(EXTRACTION_RULES_$(1)))
spef_of_corner = $(1).$(call spef_suffix,$(if $(filter any,$(SPEF_CORNERS)),any,$(2)))
spef_environment = EXTRACTION_RULES=$(call spef_rules,$(2)) SPEF_FILE=$(3)/$(1).$(call spef_suffix,$(2))
sdc_environment = SIGNOFF_MODE=$(2) LAYOUT_CORNER=$(VIEW_$(3)) SPEF_FILE=$(4)/$(call spef_of_corner,$(1),$(3)) \
  SDC_OUT=$(4)/$(1).$(2).$(3).sdc

# Parasitics and constraints of a routed level: level, revision
# The SPEF is extracted afresh from the routed database that the GDS, netlist and views come
# from. The SDC of each mode and corner is written by the timer from the constraints as read on
# that database and its SPEF, so it holds plain commands with every figure resolved. A port budget
# counts from the register nearest the mean clock arrival, and that register differs by corner,
# so each corner gets its own file, as each corner gets its own session in sign-off.
define handoff_rules
$(call LEVEL_DIR_$(2),$(1))/handoff.inputs: $(call LEVEL_DIR_$(2),$(1))/11_final.odb \
  $(foreach partition,$(PARTITIONS_$(1)),$(call LEVEL_DIR_$(2),$(partition))/abstract/routed) FORCE
	$$(call stamp,$$(handoff_header),$$(call handoff_sources,$(1)),$(call handoff_reads,$(1),$(call LEVEL_DIR_$(2),$(1))),$$(@D)/handoff/done)

$(call LEVEL_DIR_$(2),$(1))/handoff/done: $(call LEVEL_DIR_$(2),$(1))/handoff.inputs
	rm -rf $$(@D)
	@mkdir -p $$(@D)
$(foreach corner,$(SPEF_CORNERS),$(call handoff_stage,$(1),$(2),handoff_spef,$(call spef_environment,$(1),$(corner),$(call LEVEL_DIR_$(2),$(1))/handoff),spef_$(corner)))
$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_stage,$(1),$(2),handoff_sdc,$(call sdc_environment,$(1),$(mode),$(corner),$(call LEVEL_DIR_$(2),$(1))/handoff),sdc_$(mode)_$(corner))))
	touch $$@
	@cp $$< $(call LEVEL_DIR_$(2),$(1))/handoff.built

endef

# Files of a level in a revision, as source:name
handoff_files = $(2)/final.gds:$(TOP_$(1)).$(3).gds \
  $(2)/abstract/$(1).lef:$(TOP_$(1)).$(3).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(2)/abstract/$(1).$(VIEW_$(corner)).lib:$(TOP_$(1)).$(3).$(corner).lib) \
  $(2)/final.v:$(TOP_$(1)).$(3).v \
  $(foreach corner,$(SPEF_CORNERS),$(2)/handoff/$(1).$(call spef_suffix,$(corner)):$(TOP_$(1)).$(3).$(call spef_suffix,$(corner))) \
  $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(2)/handoff/$(1).$(mode).$(corner).sdc:$(TOP_$(1)).$(3).$(mode).$(corner).sdc))
handoff_names = $(foreach file,$(call handoff_files,$(1),$(call LEVEL_DIR_$(2),$(1)),$(2)),$(lastword $(subst :, ,$(file))))

# A level's files are copied only by a recipe whose build prerequisites were all made in this run,
# so a level whose build fails leaves its names missing rather than an older file in their place.
define handoff_level
.PHONY: handoff-$(2)-$(1)
handoff-$(2)-$(1): $(call LEVEL_DIR_$(2),$(1))/final.gds $(call LEVEL_DIR_$(2),$(1))/abstract/routed \
  $(call LEVEL_DIR_$(2),$(1))/handoff/done | handoff-$(2)-clean
	$(foreach file,$(call handoff_files,$(1),$(call LEVEL_DIR_$(2),$(1)),$(2)),
	cp $(firstword $(subst :, ,$(file))) $(HANDOFF)/$(2)/$(lastword $(subst :, ,$(file))))

endef

dry_run := $(findstring n,$(firstword -$(MAKEFLAGS)))

# One revision: every level that builds, then the list of what is missing
define handoff_revision
.PHONY: handoff-$(1) handoff-$(1)-clean
handoff-$(1)-clean:
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)

handoff-$(1):
	@$$(MAKE) -k $(LEVELS:%=handoff-$(1)-%); status=$$$$?; $(if $(dry_run),exit $$$$status;) missing=; \
	for name in $(foreach level,$(LEVELS),$(call handoff_names,$(level),$(1))); do \
	  [ -f $(HANDOFF)/$(1)/$$$$name ] || missing="$$$$missing $$$$name"; done; \
	if [ -n "$$$$missing" ]; then \
	  echo "hand-off $(1): missing files, not handed off:"; for name in $$$$missing; do echo "  $$$$name"; done; \
	  echo $$$$missing | tr ' ' '\n' > $(HANDOFF)/$(1)/MISSING; exit 1; fi; \
	cd $(HANDOFF)/$(1) && sha1sum * > SHA1SUMS; exit $$$$status

endef

$(foreach revision,$(REVISIONS),$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level),$(revision)))))
$(foreach revision,$(REVISIONS),$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level),$(revision)))))
$(foreach revision,$(REVISIONS),$(eval $(call handoff_revision,$(revision))))

# Both revisions, each one after a failure of the other
.PHONY: handoff
handoff:
	@failed=; for revision in $(REVISIONS); do $(MAKE) handoff-$$revision || failed="$$failed $$revision"; done; \
	if [ -n "$$failed" ]; then echo "hand-off incomplete:$$failed"; exit 1; fi
