# Gate partition, from the specification
kind = "block"
kit = "asap7"
cells = 44000

[timing]
max_slew_ns = 0.12

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.005, 0.035]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.035]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram_256x64 = 1.5, fakeram7_128x64 = 1.5 }

# Outline at RTL freeze: 52% starting utilization of the synthesized gate partition, rounded to rows and sites
[[goal]]
figure = "die_area_um2"
max = 16380
