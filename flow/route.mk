# Layout from detailed placement to the routed database, GDS and hand-off views, per level

ROUTE_STAGES := 8_cts 9_grt 10_route 11_final
route_stages = $(or $(ROUTE_STAGES_$(1)),$(ROUTE_STAGES))
KLAYOUT ?= klayout
PICTURE_WIDTH ?= 800

# Stage scripts
SCRIPT_8_cts := cts
SCRIPT_9_grt := global_route
SCRIPT_10_route := route
SCRIPT_11_final := finish

$(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.spef: $(BUILD)/%/11_final.odb ;

# The GDS reads the routed DEF, and the top's also the partitions' GDS and LEF
gds_reads = $(BUILD)/$(1)/final.def $(BUILD)/$(1)/11_final.inputs $(foreach partition,$(PARTITIONS_$(1)),\
  $(BUILD)/$(partition)/final.gds $(BUILD)/$(partition)/gds.inputs $(BUILD)/$(partition)/abstract/$(partition).lef)

# GDS, views and picture of a level
# The GDS is merged by KLayout from the DEF and the cells' own layouts, with the partitions'
# GDS and LEF for the top. Hand-off views of a partition are its LEF and one timing view a
# corner, each in a session of its own so that each view keeps its own corner's clock-to-output.
define route_rules
$(call level_stages,$(1),$(call route_stages,$(1)),7_detail)
$(BUILD)/$(1)/gds.inputs: $(BUILD)/$(1)/11_final.odb $(foreach partition,$(PARTITIONS_$(1)),$(BUILD)/$(partition)/final.gds $(BUILD)/$(partition)/abstract/routed) FORCE
	$$(call stamp,echo "stream $$$$($(KLAYOUT) -v)",flow/stream.py,$(call gds_reads,$(1)),$$(@D)/final.gds)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.inputs
	$(KLAYOUT) -zz -r flow/stream.py -rd def_file=$(BUILD)/$(1)/final.def -rd gds=$$@ \
	  -rd partitions="$(PARTITIONS_$(1):%=$(BUILD)/%/final.gds)" > $(BUILD)/$(1)/stream.log 2>&1 \
	  || { tail -25 $(BUILD)/$(1)/stream.log; rm -f $$@; exit 1; }
	@cp $$< $(BUILD)/$(1)/gds.built

$(BUILD)/$(1)/views.inputs: $(BUILD)/$(1)/11_final.odb FORCE
	$$(call stamp,$$(call router_header,$(1)),$$(call stage_sources,$(1),views),$(call stage_reads,$(1),11_final),$$(@D)/abstract/routed)

$(BUILD)/$(1)/abstract/routed: $(BUILD)/$(1)/views.inputs
	@mkdir -p $$(@D)
	$$(call layout_stage,$(1),views,VIEW_CORNER=slow)
	$$(call layout_stage,$(1),views,VIEW_CORNER=fast)
	$$(call layout_stage,$(1),views,VIEW_CORNER=typical)
	touch $$@
	@cp $$< $(BUILD)/$(1)/views.built

$(BUILD)/$(1)/routed_picture.inputs: $(BUILD)/$(1)/11_final.odb $(foreach partition,$(PARTITIONS_$(1)),$(BUILD)/$(partition)/abstract/routed) FORCE
	$$(call stamp,echo "width $$(PICTURE_WIDTH)",flow/routed_picture.tcl,$(BUILD)/$(1)/final.def $(BUILD)/$(1)/11_final.inputs,$$(@D)/routed.png)

$(BUILD)/$(1)/routed.png: $(BUILD)/$(1)/routed_picture.inputs
	QT_QPA_PLATFORM=offscreen LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PICTURE_WIDTH=$$(PICTURE_WIDTH) \
	  $$(PICTURE) flow/routed_picture.tcl \
	  > $(BUILD)/$(1)/routed_picture.log 2>&1 || { tail -25 $(BUILD)/$(1)/routed_picture.log; exit 1; }
	@cp $$< $(BUILD)/$(1)/routed_picture.built

endef

# Level targets
# FROM=STAGE reruns from that stage on, for example make lane-route FROM=9_grt.
define route_level
.PHONY: $(1)-cts $(1)-route $(1)-final $(1)-gds $(1)-views $(1)-routed-picture
$(1)-cts:
	$$(call route_from,$(1))
	$$(MAKE) -f $$(firstword $$(MAKEFILE_LIST)) $(BUILD)/$(1)/8_cts.odb
$(1)-route:
	$$(call route_from,$(1))
	$$(MAKE) -f $$(firstword $$(MAKEFILE_LIST)) $(BUILD)/$(1)/10_route.odb
$(1)-final:
	$$(call route_from,$(1))
	$$(MAKE) -f $$(firstword $$(MAKEFILE_LIST)) $(BUILD)/$(1)/11_final.odb
$(1)-gds: $(BUILD)/$(1)/final.gds
$(1)-views: $(BUILD)/$(1)/abstract/routed
$(1)-routed-picture: $(BUILD)/$(1)/routed.png
endef

define route_from
$(if $(FROM),@drop=; for stage in $(call route_stages,$(1)); do \
  [ "$$stage" = "$(FROM)" ] && drop=1; [ -n "$$drop" ] && rm -f $(BUILD)/$(1)/$$stage.odb; done; true)
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call route_level,$(level))))

.PRECIOUS: $(foreach level,$(LAYOUT_LEVELS),$(foreach stage,$(call route_stages,$(level)),$(BUILD)/$(level)/$(stage).odb) \
  $(addprefix $(BUILD)/$(level)/final.,def v spef))
