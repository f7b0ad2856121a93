include = "signoff/mulgara.limits.toml"
name = "mulgara-eco"
design = "build/eco/src/design.json"
patience = 4

# clocks of one source
related_clocks = [["clk", "aclk"]]

# the change and its base
[files]
synth = "build/eco/synth/1_synth.v"
odb = "build/eco/mulgara/6_final.odb"
gds = "build/eco/mulgara/6_final.gds"

# metal-only change on release 1.1's rebuilt database
[frozen]
start = "build/mulgara/6_final.odb"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/mulgara_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mulgara_shift.sdc"]

# functional ports while shifting, with the functional budgets
[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 5.4]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
output_ns = [0.0, 5.4]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

[[timing.port]]
name = ["alarm_*", "irq"]
modes = ["shift"]
output_ns = [0.0, 3.3]

# scan ports in the functional mode, at half the clk period
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.165]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.165]

# memories
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each registered by a two-flop synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets high while it shifts"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, and functional mode holds scan_en and test_mode low"

# AXI responses
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "AXI4-Lite answers OKAY or SLVERR only, so the low bit of each response is always 0"

# scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the last bit of one clock domain's segment where a scan chain moves to the other clock"

# hand-off pin order, committed for the chip team
[[rebuilt]]
committed = "doc/mulgara.pins"
built = "build/eco/views/mulgara.pins"

# nothing added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
