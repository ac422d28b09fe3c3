# Sign-off limits of the search block, from its specification

kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the planned 50,000
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 3.0
fakeram7_128x64 = 2.0

# Core clock: 1.06 GHz at SS, scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Register ring clock, asynchronous to the core
[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# East edge: mode-decision request and result
[[timing.port]]
name = ["md_*"]
modes = ["func"]
input_ns = [0.0, 0.615]
output_ns = [0.0, 0.615]

# West edge: pixel load stream
[[timing.port]]
name = ["load_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

# South edge: register ring, 40% of the ring period outside
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Scan and test pins in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drive and load of every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Throughput: one candidate per lane every 16 cycles, turns included
[[goal]]
figure = "bench_lane_cycles_per_candidate"
max = 17.0

# Refinement turn
[[goal]]
figure = "bench_turn_cycles"
max = 13

# Outline fixed at RTL freeze: 4:3 die of 215.784 x 162.000 um, sized for 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 34956.0
max = 34958.0
