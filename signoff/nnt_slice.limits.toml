kind = "block"
kit = "ihp-sg13g2"
cells = 210000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.86

[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 7.86
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "clk_ahb"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "*"
modes = ["scan_shift", "scan_capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

[[timing.port]]
name = "trk_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["func", "bist"]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func", "bist"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Outline fixed at RTL freeze: the frozen netlist at 62% starting utilization,
# a 1.6:1 rectangle, wide along west-east
[[goal]]
figure = "die_area_um2"
min = 6040000
max = 6130000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.595
max = 1.605

[[goal]]
figure = "bench_interval_clocks"
max = 32

[[goal]]
figure = "bench_max_latency_clocks"
max = 120
