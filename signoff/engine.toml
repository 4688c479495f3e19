include = "signoff/engine.limits.toml"
design = "design.json"

[vars]
build = "build"

[files]
synth = "$build/engine/synth.v"
def = "$build/engine/final.def"
gds = "$build/engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine.sdc"]

# Partitions, hardened at their own level
[[macro]]
name = "lstm_lane"
lef = "$build/lane/abstract/lane.lef"
gds = "$build/lane/final.gds"
report = "$build/signoff/lane/report.json"
lib = { slow = "$build/lane/abstract/lane.slow.lib", fast = "$build/lane/abstract/lane.fast.lib", typical = "$build/lane/abstract/lane.typical.lib" }

[[macro]]
name = "lstm_gate"
lef = "$build/gate/abstract/gate.lef"
gds = "$build/gate/final.gds"
report = "$build/signoff/gate/report.json"
lib = { slow = "$build/gate/abstract/gate.slow.lib", fast = "$build/gate/abstract/gate.fast.lib", typical = "$build/gate/abstract/gate.typical.lib" }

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

# Area and power recovery of release 1.1: placed standard cells (taps, fill and macros aside) and
# standard-cell power, each below release 1.0's figures
[[goal]]
figure = "placed_cells"
max = 18000

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 8.57
