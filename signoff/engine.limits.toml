# Engine top level, from the specification
kind = "block"
kit = "asap7"
cells = 22000

[timing]
max_slew_ns = 0.12

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.005, 0.035]

[[timing.clock]]
name = ["net_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.035]

[[timing.clock]]
name = ["net_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.030]

[[timing.port]]
name = ["ingress_*"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.44]

[[timing.port]]
name = ["egress_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["net_in_*", "net_out_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]

# Test and reset ports in functional mode take the ingress budget
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.44]

# Scan shift at 100 MHz, half the period outside
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Two streams interleaved: one time step per 512 cycles
[[goal]]
figure = "bench_step_cycles"
max = 512

# One stream alone: 512 cycles plus the 40-cycle recurrence loop
[[goal]]
figure = "bench_single_step_cycles"
max = 552

# Outline at RTL freeze: the partitions at 52% starting utilization, channels of 12 um at most, 1.25:1
[[goal]]
figure = "die_area_um2"
max = 69300
