# Mulgara-EC, one flat level on IHP SG13G2
kind = "block"
kit = "ihp-sg13g2"

# twice the planned 33,000 placed cells
cells = 66000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.33
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 16.66
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# sample interface, west edge
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 5.4]

[[timing.port]]
name = "tx_*"
modes = ["func"]
output_ns = [0.0, 5.4]
load_ff = 20

# AXI4-Lite, north edge
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

# alarms and interrupt, north edge
[[timing.port]]
name = ["alarm_*", "irq"]
modes = ["func"]
output_ns = [0.0, 3.3]

# scan, south edge, half the shift period
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]

# every port, clocks and resets included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10

# five SRAMs: three 512x32 and two 256x32
[[goal]]
figure = "macro_area_um2"
min = 338000

# input sample to cancelled output, worst run
[[goal]]
figure = "bench_max_latency_cycles"
max = 4

# correlator throughput: a pass is 256 accumulate cycles, with 6% for pass changes
[[goal]]
figure = "pass_cycles"
value = "bench_profile_cycles / bench_passes"
max = 272

# 3:2 outline
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.49
max = 1.51

# outline fixed at RTL freeze: 1,856.16 x 1,236.06 um, 46% starting utilization
[[goal]]
figure = "die_area_um2"
min = 2292000
max = 2296700
