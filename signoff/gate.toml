include = "signoff/gate.limits.toml"
design = "designs/gate.json"

[vars]
build = "build"

[files]
synth = "$build/gate/synth.v"
def = "$build/gate/final.def"
gds = "$build/gate/final.gds"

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

[[mode]]
name = "func"
sdc = ["constraints/gate.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gate.sdc"]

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

# Area and power recovery of release 1.1: placed standard cells (taps, fill and macros aside) and
# standard-cell power, each below release 1.0's figures
[[goal]]
figure = "placed_cells"
max = 47000

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 9.12
