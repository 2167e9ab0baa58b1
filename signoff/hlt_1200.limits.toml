kind = "block"
kit = "asap7"

# 1.2 GHz grade of hlt, with release 1.1's function: planned about 50,000 cells; the setting is twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the specification's macro powers at 1.1 GHz, scaled by 1.2/1.1 with the clock
[power.macro_mw]
fakeram_256x128 = 6.55
fakeram7_64x256 = 5.45
fakeram7_256x34 = 2.18

# core clock, functional, 1.2 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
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

# PHY receive and transmit, 65% of the period
[[timing.port]]
name = ["phy_*"]
modes = ["func"]
input_ns = [0.0, 0.542]
output_ns = [0.0, 0.542]

# memory-controller command and read response: the fabric's own 410 ps, as at 1.1 GHz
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

# workload throughput at the bench's clock: at least 98% of the DDR5-4800 channel's 38.4 GB/s, as
# 34.5 GB/s is of 35.2 at 1.1 GHz
[[goal]]
figure = "bench_dram_gbps"
min = 37.64

# the released outline: die 291.708 x 147.960 um (43,161 um2)
[[goal]]
figure = "die_area_um2"
min = 43100
max = 43200
