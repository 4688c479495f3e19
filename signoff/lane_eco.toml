include = "signoff/lane.limits.toml"
design = "designs/lane.json"

[vars]
build = "build"

# The ECO revision of the lane: the base's synthesized netlist, and the layout that the ECO stage
# writes on the base's routed database
[files]
synth = "$build/lane/synth.v"
def = "$build/eco/lane/final.def"
gds = "$build/eco/lane/final.gds"

# Only the ECO may change, so the base's tree, pins, outline, ports and logic are held
[frozen]
start = "$build/lane/final.def"
keep = ["clock_tree", "pins", "pin_order", "outline", "ports", "logic"]

# Cells added, resized or moved, against 3% of the base's 24,614 placed cells (fill and taps aside)
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_resized + cells_moved"
max = 738

# Port budgets, derived in the partition's SDC
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The constraints' eco revision: hold uncertainty 10 ps and a transition limit of 90 ps
[[mode]]
name = "func"
sdc = ["constraints/lane.sdc"]
vars = { DESIGN_REVISION = "eco" }

[[mode]]
name = "shift"
sdc = ["constraints/lane.sdc"]
vars = { DESIGN_REVISION = "eco" }

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

# The lane is tested where it stands, in the top's bench, which also needs the gate's projection SRAM
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
