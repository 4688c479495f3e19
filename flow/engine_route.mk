# Top's clock trees and global routing, on its own scripts; detailed routing and the finish are shared

$(BUILD)/engine/8_cts.odb: $(BUILD)/engine/7_detail.odb flow/engine_cts.tcl flow/engine.tcl $(ROUTE_COMMON)
	$(call layout_stage,engine,engine_cts)

$(BUILD)/engine/9_grt.odb: $(BUILD)/engine/8_cts.odb flow/engine_route.tcl
	$(call layout_stage,engine,engine_route)
