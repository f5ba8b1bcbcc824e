# Clover-PVA sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"

# planned size: a ceiling of twice the estimate of 30,000 placed cells
cells = 60000

[limits]
# 2 % at 1.25 times full load; sign-off measures at the full-load workload
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, 100 MHz at the slow corner
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

# AHB fabric clock, asynchronous to clk
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20
uncertainty_ns = [0.05, 0.3]

# scan shift clock on every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

# luma and block vectors from the frame-memory reader, west edge
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

# per-pixel vectors to the interpolator, east edge
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_2"
load_ff = 20

# AHB-Lite, north edge
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

# every other port, clocks and test pins included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# throughput: one block per 64 cycles, from the sustained workload run
[[goal]]
figure = "bench_block_cycles"
max = 64

# latency: a block row's first vector within 16 line periods of its first line
[[goal]]
figure = "bench_latency_line_periods"
max = 16

# eleven SRAMs at the specified sizes
[[goal]]
figure = "macro_area_um2"
min = 2425000

# die area: sized for 52 % starting utilization of the frozen scan netlist and macros;
# the 2.2:1 die is 3,775.68 x 1,716.12 um (6,479,520 um2)
[[goal]]
figure = "die_area_um2"
min = 6430000
max = 6500000
