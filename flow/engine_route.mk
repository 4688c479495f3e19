# Top's clock trees and global routing, on its own scripts; detailed routing and the finish are shared

$(BUILD)/engine/1_floorplan.odb: flow/engine_nets.tcl
$(BUILD)/engine/3_pins.odb: flow/engine.tcl

$(BUILD)/engine/8_cts.odb: $(BUILD)/engine/7_detail.odb flow/engine_cts.tcl flow/engine_nets.tcl flow/engine.tcl \
    $(ROUTE_COMMON)
	$(call layout_stage,engine,engine_cts)

$(BUILD)/engine/9_grt.odb: $(BUILD)/engine/8_cts.odb flow/engine_route.tcl flow/engine_nets.tcl
	$(call layout_stage,engine,engine_route)
