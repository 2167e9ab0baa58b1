kind = "block"
kit = "asap7"

# derivative with a 128-flit replay buffer, release 1.3's function: planned about 47,000 cells;
# the setting is twice that, rounded up, as a ceiling
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the specification's macro powers; the 128x64 replay macro has none of its own, so 2.5 mW is assumed,
# scaled from the others by width and depth and rounded up
[power.macro_mw]
fakeram_256x128 = 6.0
fakeram7_64x256 = 5.0
fakeram7_256x34 = 2.0
fakeram7_128x64 = 2.5

# core clock, functional
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# core clock, scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# ring clock, asynchronous
[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# PHY receive and transmit
[[timing.port]]
name = ["phy_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

# memory-controller command and read response
[[timing.port]]
name = ["mc_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

# register ring, against ring_clk
[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# other functional ports: core reset, scan ports in func
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# drivers and loads outside the block
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# workload at a 100 ns round trip: at least 98% of the DDR5-4400 channel's 35.2 GB/s
[[goal]]
figure = "bench_dram_gbps"
min = 34.5

# 2:1 at 52% utilization on the synthesized netlist with scan, fixed at the derivative's RTL freeze;
# the bounds hold the estimate of about 37,800 um2 with its spread in standard-cell area
[[goal]]
figure = "die_area_um2"
min = 36500
max = 39000
