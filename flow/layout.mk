# Layout from the synthesized netlist through detailed placement, per level

BUILD ?= build
ROUTER_COMMAND ?= openroad -no_splash -exit
ROUTER_VERSION ?= openroad -version
PICTURE ?= openroad -no_splash -exit
LAYOUT_LEVELS := lane gate engine
LAYOUT_STAGES := 1_floorplan 2_pdn 3_pins 4_scan 5_gpl 6_repair 7_detail
PARTITIONS_engine := lane gate

# Threads and CPU sets
# Each level's thread count is fixed here and kept in its stamps, because placement and routing
# can give another database on another count. PNR_CPUS moves every level onto one CPU set
# (make lane-place PNR_CPUS=12-14) and leaves the thread count alone. Lane and gate have sets of
# their own, so they can be built side by side.
PNR_THREADS_lane := 4
PNR_THREADS_gate := 4
PNR_THREADS_engine := 8
PNR_CPUS_lane ?= $(or $(PNR_CPUS),8-11)
PNR_CPUS_gate ?= $(or $(PNR_CPUS),0-3)
PNR_CPUS_engine ?= $(or $(PNR_CPUS),0-7)

# Stage scripts
SCRIPT_1_floorplan := floorplan
SCRIPT_2_pdn := pdn
SCRIPT_3_pins := pins
SCRIPT_4_scan := scan
SCRIPT_5_gpl := place
SCRIPT_6_repair := repair
SCRIPT_7_detail := detail
SCRIPT_engine_1_floorplan := engine_floorplan
SCRIPT_engine_2_pdn := engine_pdn
SCRIPT_engine_3_pins := engine_pins
stage_script = $(or $(SCRIPT_$(1)_$(2)),$(SCRIPT_$(2)))

# One stage: level, script, environment
define layout_stage
	@mkdir -p $(BUILD)/$(1)
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth.v SDC_FILE=constraints/$(1).sdc \
	  PNR_THREADS=$(PNR_THREADS_$(1)) $(3) taskset -c $(PNR_CPUS_$(1)) $(ROUTER_COMMAND) -threads $(PNR_THREADS_$(1)) \
	  flow/$(2).tcl > $(BUILD)/$(1)/$(2).log 2>&1 || { tail -25 $(BUILD)/$(1)/$(2).log; exit 1; }
endef

# Stage inputs
# A stage reads as code its own script, every flow script that it sources through $flow_dir
# (followed to the end), common.tcl, the level's settings, the constraints and, with
# route_common.tcl, the router's hooks.
flow_sourced = $(patsubst flow_dir/%,flow/%,$(shell grep -ho 'flow_dir/[A-Za-z_]*\.tcl' $(1)))
flow_closure = $(if $(2),$(call flow_closure,$(sort $(1) $(2)),$(filter-out $(1) $(2),$(call flow_sourced,$(2)))),$(1))
stage_code = $(call flow_closure,,flow/$(2).tcl flow/common.tcl flow/$(1).tcl)
stage_sources = $(stage_code) constraints/$(1).sdc \
  $(if $(filter flow/route_common.tcl,$(stage_code)),$(LAYOUT_HOOKS:$(CURDIR)/%=%))
router_header = echo "router $$($(ROUTER_VERSION) 2>&1)"; echo "threads $(PNR_THREADS_$(1))"

# Build files that a stage reads: a database and its stamp, or the netlist and the partitions' views
stage_reads = $(BUILD)/$(1)/$(2).odb $(BUILD)/$(1)/$(2).inputs
floorplan_reads = $(BUILD)/$(1)/synth.v $(BUILD)/$(1)/synth.inputs \
  $(foreach partition,$(PARTITIONS_$(1)),$(BUILD)/$(partition)/views.inputs \
  $(addprefix $(BUILD)/$(partition)/abstract/$(partition).,lef slow.lib fast.lib typical.lib))

# Stamp and rule of a stage: level, stage, prerequisites, build files that it reads
define stage_rules
$(BUILD)/$(1)/$(2).inputs: $(3) FORCE
	$$(call stamp,$$(call router_header,$(1)),$$(call stage_sources,$(1),$$(call stage_script,$(1),$(2))),$(4),$$(@D)/$(2).odb)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).inputs
	$$(call layout_stage,$(1),$$(call stage_script,$(1),$(2)),$$(STAGE_ENV_$(1)_$(2)))
	@cp $$< $$(@D)/$(2).built

endef

# Stage rules of a level: level, stages, stage before the first
define level_stages
$(if $(2),$(call stage_rules,$(1),$(firstword $(2)),$(BUILD)/$(1)/$(3).odb,$(call stage_reads,$(1),$(3)))
$(call level_stages,$(1),$(wordlist 2,$(words $(2)),$(2)),$(firstword $(2))))
endef

# The floorplan reads the netlist, and the top's also the partitions' routed views
define floorplan_rules
$(call stage_rules,$(1),1_floorplan,$(BUILD)/$(1)/synth.v $(PARTITIONS_$(1):%=$(BUILD)/%/abstract/routed),$(call floorplan_reads,$(1)))
$(call level_stages,$(1),$(wordlist 2,$(words $(LAYOUT_STAGES)),$(LAYOUT_STAGES)),1_floorplan)
endef

# Placed abstract and picture
# The abstract takes one session a corner, so each view keeps its own clock-to-output.
define placed_rules
$(BUILD)/$(1)/abstract.inputs: $(BUILD)/$(1)/7_detail.odb FORCE
	$$(call stamp,$$(call router_header,$(1)),$$(call stage_sources,$(1),abstract),$(call stage_reads,$(1),7_detail),$$(@D)/abstract/done)

$(BUILD)/$(1)/abstract/done: $(BUILD)/$(1)/abstract.inputs
	@mkdir -p $$(@D)
	$$(call layout_stage,$(1),abstract,LAYOUT_CORNER=slow NO_DRIVING_CELL=1)
	$$(call layout_stage,$(1),abstract,LAYOUT_CORNER=fast NO_DRIVING_CELL=1)
	$$(call layout_stage,$(1),abstract,LAYOUT_CORNER=typical NO_DRIVING_CELL=1)
	touch $$@
	@cp $$< $(BUILD)/$(1)/abstract.built

$(BUILD)/$(1)/placed_picture.inputs: $(BUILD)/$(1)/7_detail.odb FORCE
	$$(call stamp,true,flow/picture.tcl,$(BUILD)/$(1)/7_detail.def $(BUILD)/$(1)/7_detail.inputs,$(BUILD)/$(1)/placed.png)

$(BUILD)/$(1)/placed.png: $(BUILD)/$(1)/placed_picture.inputs
	QT_QPA_PLATFORM=offscreen LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) $$(PICTURE) flow/picture.tcl \
	  > $(BUILD)/$(1)/picture.log 2>&1 || { tail -25 $(BUILD)/$(1)/picture.log; exit 1; }
	@cp $$< $(BUILD)/$(1)/placed_picture.built

endef

# Drop of the top's grid under the partitions' power, before anything else is placed
.PHONY: engine-ir-estimate
engine-ir-estimate: $(BUILD)/engine/2_pdn.odb
	BUILD_DIR=$(BUILD)/engine $(PICTURE) flow/engine_ir.tcl > $(BUILD)/engine/ir_estimate.log 2>&1 \
	  || { tail -25 $(BUILD)/engine/ir_estimate.log; exit 1; }
	grep -E 'Percentage|mV' $(BUILD)/engine/ir_estimate.log

$(BUILD)/%/7_detail.def: $(BUILD)/%/7_detail.odb ;

# Level targets
# FROM=STAGE reruns a level from that stage on, for example make lane-place FROM=4_scan.
define layout_level
.PHONY: $(1)-gpl $(1)-place $(1)-abstract $(1)-picture $(1)-check-floorplan
$(1)-gpl:
	$$(call layout_from,$(1))
	$$(MAKE) -f $$(firstword $$(MAKEFILE_LIST)) $(BUILD)/$(1)/5_gpl.odb
$(1)-place:
	$$(call layout_from,$(1))
	$$(MAKE) -f $$(firstword $$(MAKEFILE_LIST)) $(BUILD)/$(1)/7_detail.odb
$(1)-abstract: $(BUILD)/$(1)/abstract/done
$(1)-picture: $(BUILD)/$(1)/placed.png
$(1)-check-floorplan:
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PNR_CPUS=$(PNR_CPUS_$(1)) scripts/check_floorplan.sh
endef

define layout_from
$(if $(FROM),@drop=; for stage in $(LAYOUT_STAGES); do \
  [ "$$stage" = "$(FROM)" ] && drop=1; [ -n "$$drop" ] && rm -f $(BUILD)/$(1)/$$stage.odb; done; true)
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_level,$(level))))

.PRECIOUS: $(foreach level,$(LAYOUT_LEVELS),$(LAYOUT_STAGES:%=$(BUILD)/$(level)/%.odb) $(BUILD)/$(level)/7_detail.def)

# Clock tree, routing and the hand-off views
-include flow/route.mk
-include flow/engine_route.mk

# Rules of every stage, once each level's scripts are known
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call floorplan_rules,$(level))))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call placed_rules,$(level))))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call route_rules,$(level))))
