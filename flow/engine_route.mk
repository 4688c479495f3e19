# Top's clock trees and global routing, on its own scripts; detailed routing and the finish are shared

SCRIPT_engine_8_cts := engine_cts
SCRIPT_engine_9_grt := engine_route
