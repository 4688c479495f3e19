# Layout from the synthesized netlist through detailed placement, per level

BUILD ?= build
PNR_THREADS ?= 4
PNR_CPUS ?= 8-11
ROUTER ?= taskset -c $(PNR_CPUS) openroad -no_splash -threads $(PNR_THREADS) -exit
PICTURE ?= openroad -no_splash -exit
LAYOUT_LEVELS := lane gate engine
LAYOUT_STAGES := 1_floorplan 2_pdn 3_pins 4_scan 5_gpl 6_repair 7_detail
LAYOUT_COMMON := flow/common.tcl flow/checks.tcl

# One stage: level, script, log name
define layout_stage
	@mkdir -p $(BUILD)/$(1)
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth.v SDC_FILE=constraints/$(1).sdc \
	  PNR_THREADS=$(PNR_THREADS) $(3) $(ROUTER) flow/$(2).tcl > $(BUILD)/$(1)/$(2).log 2>&1 \
	  || { tail -25 $(BUILD)/$(1)/$(2).log; exit 1; }
endef

$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/synth.v flow/floorplan.tcl flow/%.tcl constraints/%.sdc $(LAYOUT_COMMON)
	$(call layout_stage,$*,floorplan)

$(BUILD)/%/2_pdn.odb: $(BUILD)/%/1_floorplan.odb flow/pdn.tcl
	$(call layout_stage,$*,pdn)

$(BUILD)/%/3_pins.odb: $(BUILD)/%/2_pdn.odb flow/pins.tcl
	$(call layout_stage,$*,pins)

$(BUILD)/%/4_scan.odb: $(BUILD)/%/3_pins.odb flow/scan.tcl
	$(call layout_stage,$*,scan)

$(BUILD)/%/5_gpl.odb: $(BUILD)/%/4_scan.odb flow/place.tcl
	$(call layout_stage,$*,place)

$(BUILD)/%/6_repair.odb: $(BUILD)/%/5_gpl.odb flow/repair.tcl
	$(call layout_stage,$*,repair)

$(BUILD)/%/7_detail.odb: $(BUILD)/%/6_repair.odb flow/detail.tcl
	$(call layout_stage,$*,detail)

# Placed abstract: one session a corner, so each view keeps its own clock-to-output
$(BUILD)/%/abstract/done: $(BUILD)/%/7_detail.odb flow/abstract.tcl
	@mkdir -p $(BUILD)/$*/abstract
	$(call layout_stage,$*,abstract,LAYOUT_CORNER=slow NO_DRIVING_CELL=1)
	$(call layout_stage,$*,abstract,LAYOUT_CORNER=fast NO_DRIVING_CELL=1)
	$(call layout_stage,$*,abstract,LAYOUT_CORNER=typical NO_DRIVING_CELL=1)
	touch $@

# The top places the partitions' abstracts, and its grid lands on their supply pins
$(BUILD)/engine/1_floorplan.odb: $(BUILD)/engine/synth.v $(BUILD)/lane/abstract/routed $(BUILD)/gate/abstract/routed \
    flow/engine_floorplan.tcl flow/engine.tcl constraints/engine.sdc $(LAYOUT_COMMON)
	$(call layout_stage,engine,engine_floorplan)

$(BUILD)/engine/2_pdn.odb: $(BUILD)/engine/1_floorplan.odb flow/engine_pdn.tcl
	$(call layout_stage,engine,engine_pdn)

$(BUILD)/engine/3_pins.odb: $(BUILD)/engine/2_pdn.odb flow/engine_pins.tcl
	$(call layout_stage,engine,engine_pins)

# Drop of the top's grid under the partitions' power, before anything else is placed
.PHONY: engine-ir-estimate
engine-ir-estimate: $(BUILD)/engine/2_pdn.odb
	BUILD_DIR=$(BUILD)/engine $(PICTURE) flow/engine_ir.tcl > $(BUILD)/engine/ir_estimate.log 2>&1 \
	  || { tail -25 $(BUILD)/engine/ir_estimate.log; exit 1; }
	grep -E 'Percentage|mV' $(BUILD)/engine/ir_estimate.log

$(BUILD)/%/placed.png: $(BUILD)/%/7_detail.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=$* BUILD_DIR=$(BUILD)/$* $(PICTURE) flow/picture.tcl \
	  > $(BUILD)/$*/picture.log 2>&1 || { tail -25 $(BUILD)/$*/picture.log; exit 1; }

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
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PNR_CPUS=$(PNR_CPUS) scripts/check_floorplan.sh
endef

define layout_from
	@if [ -n "$(FROM)" ]; then drop=; for stage in $(LAYOUT_STAGES); do \
	  [ "$$stage" = "$(FROM)" ] && drop=1; [ -n "$$drop" ] && rm -f $(BUILD)/$(1)/$$stage.odb; done; true; fi
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_level,$(level))))

.PRECIOUS: $(foreach level,$(LAYOUT_LEVELS),$(LAYOUT_STAGES:%=$(BUILD)/$(level)/%.odb) $(BUILD)/$(level)/7_detail.def)

# Clock tree, routing and the hand-off views
-include flow/route.mk
-include flow/engine_route.mk
