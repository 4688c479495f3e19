include = "signoff/engine.limits.toml"
design = "design.json"

[vars]
build = "build"

# The ECO revision of the top: the base's synthesized netlist, and the layout that the ECO stage
# writes on the base's routed database, placed around the ECO'd partitions
[files]
synth = "$build/engine/synth.v"
def = "$build/eco/engine/final.def"
gds = "$build/eco/engine/final.gds"

# Only the ECO may change, so the base's tree, pins, outline, ports and logic are held
[frozen]
start = "$build/engine/final.def"
keep = ["clock_tree", "pins", "pin_order", "outline", "ports", "logic"]

# Cells added, resized or moved, against 3% of the base's 21,572 placed cells of the top's own
# (fill and taps aside)
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_resized + cells_moved"
max = 647

# The constraints' eco revision: hold uncertainty 10 ps and a transition limit of 90 ps
[[mode]]
name = "func"
sdc = ["constraints/engine.sdc"]
vars = { DESIGN_REVISION = "eco" }

[[mode]]
name = "shift"
sdc = ["constraints/engine.sdc"]
vars = { DESIGN_REVISION = "eco" }

# Partitions, from their own ECO revisions
[[macro]]
name = "lstm_lane"
lef = "$build/eco/lane/abstract/lane.lef"
gds = "$build/eco/lane/final.gds"
report = "$build/signoff/lane_eco/report.json"
lib = { slow = "$build/eco/lane/abstract/lane.slow.lib", fast = "$build/eco/lane/abstract/lane.fast.lib", typical = "$build/eco/lane/abstract/lane.typical.lib" }

[[macro]]
name = "lstm_gate"
lef = "$build/eco/gate/abstract/gate.lef"
gds = "$build/eco/gate/final.gds"
report = "$build/signoff/gate_eco/report.json"
lib = { slow = "$build/eco/gate/abstract/gate.slow.lib", fast = "$build/eco/gate/abstract/gate.fast.lib", typical = "$build/eco/gate/abstract/gate.typical.lib" }

# SRAMs inside the partitions
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# Each reset pin is caught by a two-flop synchronizer of its own domain (lstm_sync2)
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "net_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each caught by a two-flop synchronizer in its own clock domain"
