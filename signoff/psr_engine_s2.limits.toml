# PSR frame engine, two-slice derivative psr_engine_s2: targets of the specification

kind = "block"
kit = "ihp-sg13g2"
# Planned size: about 35,000 synthesized cells at two slices (release 2.0 has 52,099 at four)
cells = 70000

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 10.526
uncertainty_ns = [0.05, 0.316]

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 21.052
uncertainty_ns = [0.05, 0.632]

[[timing.clock]]
name = "clk_panel"
modes = ["func"]
period_ns = 30.03
uncertainty_ns = [0.05, 0.901]

# Scan shift, every clock port at 20 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Capture stream and update rectangles, at the revised top level's budget from the start
[[timing.port]]
name = ["cap_*", "dsc_*"]
modes = ["func"]
input_ns = [0.0, 6.85]
output_ns = [0.0, 6.85]

# AXI4-Lite and interrupt
[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# Scanout bus
[[timing.port]]
name = ["so_*"]
modes = ["func"]
output_pct = [0.0, 40.0]

# Tester in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# The derivative runs at two slices
[[goal]]
figure = "bench_slices"
min = 2
max = 2

[[goal]]
figure = "merge_slice_cycles"
value = "bench_merge_line_cycles * bench_slices"
max = 2520

[[goal]]
figure = "bench_scanout_latency_cycles"
max = 8

# Power on the sustained workload, typical corner, averaged over the whole run
[power]
mode = "func"
corner = "typ_1p20V_25C"
workload = "+test=workload"
from_ns = 0

# At most release 2.0's four-slice figure (25.4 mW); the outline and the run's length join at RTL freeze
[[goal]]
figure = "power_mw"
max = 25.0
