# Layout from detailed placement to the routed database, GDS and hand-off views, per level

ROUTE_COMMON := flow/common.tcl flow/checks.tcl flow/route_common.tcl
ROUTE_STAGES := 8_cts 9_grt 10_route 11_final
KLAYOUT ?= klayout

$(BUILD)/%/8_cts.odb: $(BUILD)/%/7_detail.odb flow/cts.tcl $(ROUTE_COMMON)
	$(call layout_stage,$*,cts)

$(BUILD)/%/9_grt.odb: $(BUILD)/%/8_cts.odb flow/global_route.tcl
	$(call layout_stage,$*,global_route)

$(BUILD)/%/10_route.odb: $(BUILD)/%/9_grt.odb flow/route.tcl
	$(call layout_stage,$*,route)

$(BUILD)/%/11_final.odb: $(BUILD)/%/10_route.odb flow/finish.tcl
	$(call layout_stage,$*,finish)

$(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.spef: $(BUILD)/%/11_final.odb ;

# GDS, merged by KLayout from the DEF and the cells' own layouts
$(BUILD)/%/final.gds: $(BUILD)/%/final.def flow/stream.py
	$(KLAYOUT) -zz -r flow/stream.py -rd def_file=$(BUILD)/$*/final.def -rd gds=$@ \
	  -rd partitions="$(wildcard $(BUILD)/*/final.gds)" > $(BUILD)/$*/stream.log 2>&1 \
	  || { tail -25 $(BUILD)/$*/stream.log; rm -f $@; exit 1; }

# Hand-off views of a partition: its LEF, and one timing view a corner, each in a session of its own
# so that each view keeps its own corner's clock-to-output
$(BUILD)/%/abstract/routed: $(BUILD)/%/11_final.odb flow/views.tcl
	@mkdir -p $(BUILD)/$*/abstract
	$(call layout_stage,$*,views,VIEW_CORNER=slow)
	$(call layout_stage,$*,views,VIEW_CORNER=fast)
	$(call layout_stage,$*,views,VIEW_CORNER=typical)
	touch $@

$(BUILD)/%/routed.png: $(BUILD)/%/final.def flow/routed_picture.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=$* BUILD_DIR=$(BUILD)/$* $(PICTURE) flow/routed_picture.tcl \
	  > $(BUILD)/$*/routed_picture.log 2>&1 || { tail -25 $(BUILD)/$*/routed_picture.log; exit 1; }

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
	@if [ -n "$(FROM)" ]; then drop=; for stage in $(ROUTE_STAGES); do \
	  [ "$$stage" = "$(FROM)" ] && drop=1; [ -n "$$drop" ] && rm -f $(BUILD)/$(1)/$$stage.odb; done; true; fi
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call route_level,$(level))))

.PRECIOUS: $(foreach level,$(LAYOUT_LEVELS),$(ROUTE_STAGES:%=$(BUILD)/$(level)/%.odb))
