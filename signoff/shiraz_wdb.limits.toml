# Shiraz-WDB limits from the specification
kind = "block"
kit = "asap7"

# Planned size ceiling (estimate 50,000 cells)
cells = 100000

# The 2% per rail is shared with the top, whose drop in M8 and M9 adds at the cells;
# the block's share, from its M7 supply pins, is 1.5%, which leaves 0.5% for the top
[limits]
ir_drop_pct = 1.5

# M1 to M7 are the block's; M8 and M9 carry the top's power
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Crossings between core_clk and hclk are bounded by one core_clk period
[timing]
max_delay_ns = 0.833

# Functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# Forwarded lane clocks share the launching edge with their data, so no cycle jitter applies
[[timing.clock]]
name = ["wdclk*"]
modes = ["func"]
uncertainty_ns = [0.008, 0.008]

# Scan shift at 100 MHz on both clock pins
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# Client ports
[[timing.port]]
name = ["client*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scheduler ports
[[timing.port]]
name = ["release_*", "status*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Fill port
[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Lane data against its own wdclk pin, compared on the launching edge
[[timing.port]]
name = ["lane*"]
modes = ["func"]
output_ns = [0.040, -0.040]
against = "pin"
load_ff = 5.0

[[timing.port]]
name = ["wdclk*"]
modes = ["func"]
load_ff = 5.0

# AHB-Lite on hclk
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Clocks, resets and scan ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Sustained workload at the lanes
[[goal]]
figure = "bench_lane_bytes_per_cycle"
min = 32.0

# Release request to first lane data
[[goal]]
figure = "bench_release_latency_cycles"
max = 7

# Outline at RTL freeze: 224.64 um x 112.32 um bounding box of the L, from 48% utilization of the L's core
[[goal]]
figure = "die_area_um2"
min = 25231.0
max = 25232.0
