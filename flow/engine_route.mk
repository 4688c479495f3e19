# Top's clock trees and global routing, on its own scripts; detailed routing and the finish are shared

SCRIPT_engine_8_cts := engine_cts
SCRIPT_engine_9_grt := engine_route

# Slew repair on the extracted wires, between detailed routing and the finish
ROUTE_STAGES_engine := 8_cts 9_grt 10_route 10_slew 11_final
SCRIPT_engine_10_slew := engine_slew
STAGE_ENV_engine_11_final := ROUTED_STAGE=10_slew
