# ECO revision of every level: hold uncertainty 10 ps and transition 90 ps on the routed base
# Each level's ECO reads $(BUILD)/LEVEL/11_final.odb and its SPEF, and writes the same files and
# views under $(ECO)/LEVEL. The top's ECO reads the ECO'd partitions' views beside it.

ECO := $(BUILD)/eco
ECO_LEVELS := lane gate engine
ECO_PARTITIONS_engine := lane gate

# One ECO session: level, script, extra environment, log name
define eco_stage
	@mkdir -p $(ECO)/$(1)
	LEVEL=$(1) BUILD_DIR=$(ECO)/$(1) BASE_DIR=$(BUILD)/$(1) SDC_FILE=constraints/$(1).sdc DESIGN_REVISION=eco \
	  PNR_THREADS=$(PNR_THREADS) $(3) $(ROUTER) $(2) > $(ECO)/$(1)/$(4).log 2>&1 \
	  || { tail -25 $(ECO)/$(1)/$(4).log; exit 1; }
endef

define eco_level
$(ECO)/$(1)/11_final.odb: $(BUILD)/$(1)/11_final.odb $(BUILD)/$(1)/final.spef eco/$(1).tcl eco/repair.tcl \
    constraints/$(1).sdc $(ECO_PARTITIONS_$(1):%=$(ECO)/%/abstract/routed)
	$$(call eco_stage,$(1),eco/$(1).tcl,,eco)

$(ECO)/$(1)/final.gds: $(ECO)/$(1)/final.def flow/stream.py $(ECO_PARTITIONS_$(1):%=$(ECO)/%/final.gds)
	$$(KLAYOUT) -zz -r flow/stream.py -rd def_file=$(ECO)/$(1)/final.def -rd gds=$$@ \
	  -rd partitions="$(ECO_PARTITIONS_$(1):%=$(ECO)/%/final.gds)" > $(ECO)/$(1)/stream.log 2>&1 \
	  || { tail -25 $(ECO)/$(1)/stream.log; rm -f $$@; exit 1; }

# Views in one session a corner, from the ECO'd database
$(ECO)/$(1)/abstract/routed: $(ECO)/$(1)/11_final.odb flow/views.tcl
	@mkdir -p $(ECO)/$(1)/abstract
	$$(call eco_stage,$(1),flow/views.tcl,VIEW_CORNER=slow,views_slow)
	$$(call eco_stage,$(1),flow/views.tcl,VIEW_CORNER=fast,views_fast)
	$$(call eco_stage,$(1),flow/views.tcl,VIEW_CORNER=typical,views_typical)
	touch $$@

.PHONY: eco-$(1) eco-check-macros-$(1) eco-signoff-$(1)
eco-$(1): $(ECO)/$(1)/final.gds $(ECO)/$(1)/abstract/routed

# Macros keep the base's place and orientation, which the frozen check does not judge alone
eco-check-macros-$(1): $(ECO)/$(1)/final.def
	scripts/check_macros_frozen.py $(BUILD)/$(1)/final.def $(ECO)/$(1)/final.def

eco-signoff-$(1): $(ECO)/$(1)/final.gds $(ECO)/$(1)/abstract/routed
	signoff run signoff/$(1)_eco.toml -D build=$(BUILD) -j $(SIGNOFF_CPUS) --out $(BUILD)/signoff/$(1)_eco
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_level,$(level))))

# The top's sign-off needs the partitions' passing runs on the same GDS
eco-signoff-engine: eco-signoff-lane eco-signoff-gate

.PHONY: eco eco-signoff eco-check-macros
eco: $(ECO_LEVELS:%=eco-%)
eco-signoff: $(ECO_LEVELS:%=eco-signoff-%)
eco-check-macros: $(ECO_LEVELS:%=eco-check-macros-%)

.PRECIOUS: $(ECO_LEVELS:%=$(ECO)/%/11_final.odb)
