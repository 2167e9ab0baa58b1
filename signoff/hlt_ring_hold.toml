include = "signoff/hlt.limits.toml"
# Release 1.4, the level hlt_ring_hold: release 1.3's final routed layout with the register crossing's handshake
# kept out of the core reset (eco/ring_hold), made in metal on the handshake's own cells. The design description
# and bench are the patched copy's that make ring-hold-src writes, with paths from the project's root.
design = "build/hlt_ring_hold/design.json"

# the patched RTL synthesized as the equivalence reference, and the change's layout
[vars]
synthesis = "build/hlt_ring_hold/synth"
layout = "build/hlt_ring_hold"

[files]
synth = "$synthesis/hlt.v"
def = "$layout/droute/hlt.def"
gds = "$layout/gds/hlt.gds"

[[mode]]
name = "func"
sdc = ["constraints/hlt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hlt_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first global placement; the RTL has the scan ports with the outputs tied low"

# register crossing between the ring node (ring_clk) and the registers (clk)
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ring_req", "u_regs.regs_ack"]
reason = "request and acknowledge of the four-phase handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.ring_addr", "u_ring_node.ring_wdata", "u_ring_node.ring_write"]
reason = "held by the ring node while its request is high; the registers take them only once the synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_id", "u_regs.rdata_low"]
reason = "held by the registers while the acknowledge is high; the ring node takes them only once the synchronized acknowledge has risen"

[[rebuilt]]
committed = "views/1.4/hlt.lef"
built = "$layout/views/hlt.lef"

[[rebuilt]]
committed = "views/1.4/hlt_ss.lib"
built = "$layout/views/hlt_ss.lib"

[[rebuilt]]
committed = "views/1.4/hlt_tt.lib"
built = "$layout/views/hlt_tt.lib"

[[rebuilt]]
committed = "views/1.4/hlt_ff.lib"
built = "$layout/views/hlt_ff.lib"

[[rebuilt]]
committed = "views/1.4/hlt_func.sdc"
built = "$layout/views/hlt_func.sdc"

[[rebuilt]]
committed = "views/1.4/hlt_shift.sdc"
built = "$layout/views/hlt_shift.sdc"

# A metal-only change: release 1.3's cells, places, clock tree and every wire and via from V5 up stay as built,
# against release 1.3's final layout, which make rebuilds byte-equal in build/hlt_timer_off.
# Not kept, with their reasons:
# - netlist, logic, placement: the change reconnects cells of the handshake, so connections differ; no cell is
#   added, removed, moved or resized, which cells_added, cells_removed, cells_moved and cells_resized below hold
#   at 0.
[frozen]
start = "build/hlt_timer_off/droute/hlt.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# the change's own goals: nothing added, removed, moved or resized, and at most 100 nets rerouted
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100

# Supply bumps of the chip over the block: each supply in columns on every second M9 strap of its net
# (43.2 um) and rows 21.6 um apart, the two supplies offset by half a pitch both ways, with five feed
# points along each 16 um pad. The points are written by flow/bumps.tcl and follow the outline.
[power]
sources.VDD = [
  ["M9", 10.160, 4.400], ["M9", 10.160, 7.600], ["M9", 10.160, 10.800], ["M9", 10.160, 14.000], ["M9", 10.160, 17.200],
  ["M9", 10.160, 26.000], ["M9", 10.160, 29.200], ["M9", 10.160, 32.400], ["M9", 10.160, 35.600], ["M9", 10.160, 38.800],
  ["M9", 10.160, 47.600], ["M9", 10.160, 50.800], ["M9", 10.160, 54.000], ["M9", 10.160, 57.200], ["M9", 10.160, 60.400],
  ["M9", 10.160, 69.200], ["M9", 10.160, 72.400], ["M9", 10.160, 75.600], ["M9", 10.160, 78.800], ["M9", 10.160, 82.000],
  ["M9", 10.160, 90.800], ["M9", 10.160, 94.000], ["M9", 10.160, 97.200], ["M9", 10.160, 100.400], ["M9", 10.160, 103.600],
  ["M9", 10.160, 112.400], ["M9", 10.160, 115.600], ["M9", 10.160, 118.800], ["M9", 10.160, 122.000], ["M9", 10.160, 125.200],
  ["M9", 53.360, 4.400], ["M9", 53.360, 7.600], ["M9", 53.360, 10.800], ["M9", 53.360, 14.000], ["M9", 53.360, 17.200],
  ["M9", 53.360, 26.000], ["M9", 53.360, 29.200], ["M9", 53.360, 32.400], ["M9", 53.360, 35.600], ["M9", 53.360, 38.800],
  ["M9", 53.360, 47.600], ["M9", 53.360, 50.800], ["M9", 53.360, 54.000], ["M9", 53.360, 57.200], ["M9", 53.360, 60.400],
  ["M9", 53.360, 69.200], ["M9", 53.360, 72.400], ["M9", 53.360, 75.600], ["M9", 53.360, 78.800], ["M9", 53.360, 82.000],
  ["M9", 53.360, 90.800], ["M9", 53.360, 94.000], ["M9", 53.360, 97.200], ["M9", 53.360, 100.400], ["M9", 53.360, 103.600],
  ["M9", 53.360, 112.400], ["M9", 53.360, 115.600], ["M9", 53.360, 118.800], ["M9", 53.360, 122.000], ["M9", 53.360, 125.200],
  ["M9", 96.560, 4.400], ["M9", 96.560, 7.600], ["M9", 96.560, 10.800], ["M9", 96.560, 14.000], ["M9", 96.560, 17.200],
  ["M9", 96.560, 26.000], ["M9", 96.560, 29.200], ["M9", 96.560, 32.400], ["M9", 96.560, 35.600], ["M9", 96.560, 38.800],
  ["M9", 96.560, 47.600], ["M9", 96.560, 50.800], ["M9", 96.560, 54.000], ["M9", 96.560, 57.200], ["M9", 96.560, 60.400],
  ["M9", 96.560, 69.200], ["M9", 96.560, 72.400], ["M9", 96.560, 75.600], ["M9", 96.560, 78.800], ["M9", 96.560, 82.000],
  ["M9", 96.560, 90.800], ["M9", 96.560, 94.000], ["M9", 96.560, 97.200], ["M9", 96.560, 100.400], ["M9", 96.560, 103.600],
  ["M9", 96.560, 112.400], ["M9", 96.560, 115.600], ["M9", 96.560, 118.800], ["M9", 96.560, 122.000], ["M9", 96.560, 125.200],
  ["M9", 139.760, 4.400], ["M9", 139.760, 7.600], ["M9", 139.760, 10.800], ["M9", 139.760, 14.000], ["M9", 139.760, 17.200],
  ["M9", 139.760, 26.000], ["M9", 139.760, 29.200], ["M9", 139.760, 32.400], ["M9", 139.760, 35.600], ["M9", 139.760, 38.800],
  ["M9", 139.760, 47.600], ["M9", 139.760, 50.800], ["M9", 139.760, 54.000], ["M9", 139.760, 57.200], ["M9", 139.760, 60.400],
  ["M9", 139.760, 69.200], ["M9", 139.760, 72.400], ["M9", 139.760, 75.600], ["M9", 139.760, 78.800], ["M9", 139.760, 82.000],
  ["M9", 139.760, 90.800], ["M9", 139.760, 94.000], ["M9", 139.760, 97.200], ["M9", 139.760, 100.400], ["M9", 139.760, 103.600],
  ["M9", 139.760, 112.400], ["M9", 139.760, 115.600], ["M9", 139.760, 118.800], ["M9", 139.760, 122.000], ["M9", 139.760, 125.200],
  ["M9", 182.960, 4.400], ["M9", 182.960, 7.600], ["M9", 182.960, 10.800], ["M9", 182.960, 14.000], ["M9", 182.960, 17.200],
  ["M9", 182.960, 26.000], ["M9", 182.960, 29.200], ["M9", 182.960, 32.400], ["M9", 182.960, 35.600], ["M9", 182.960, 38.800],
  ["M9", 182.960, 47.600], ["M9", 182.960, 50.800], ["M9", 182.960, 54.000], ["M9", 182.960, 57.200], ["M9", 182.960, 60.400],
  ["M9", 182.960, 69.200], ["M9", 182.960, 72.400], ["M9", 182.960, 75.600], ["M9", 182.960, 78.800], ["M9", 182.960, 82.000],
  ["M9", 182.960, 90.800], ["M9", 182.960, 94.000], ["M9", 182.960, 97.200], ["M9", 182.960, 100.400], ["M9", 182.960, 103.600],
  ["M9", 182.960, 112.400], ["M9", 182.960, 115.600], ["M9", 182.960, 118.800], ["M9", 182.960, 122.000], ["M9", 182.960, 125.200],
  ["M9", 226.160, 4.400], ["M9", 226.160, 7.600], ["M9", 226.160, 10.800], ["M9", 226.160, 14.000], ["M9", 226.160, 17.200],
  ["M9", 226.160, 26.000], ["M9", 226.160, 29.200], ["M9", 226.160, 32.400], ["M9", 226.160, 35.600], ["M9", 226.160, 38.800],
  ["M9", 226.160, 47.600], ["M9", 226.160, 50.800], ["M9", 226.160, 54.000], ["M9", 226.160, 57.200], ["M9", 226.160, 60.400],
  ["M9", 226.160, 69.200], ["M9", 226.160, 72.400], ["M9", 226.160, 75.600], ["M9", 226.160, 78.800], ["M9", 226.160, 82.000],
  ["M9", 226.160, 90.800], ["M9", 226.160, 94.000], ["M9", 226.160, 97.200], ["M9", 226.160, 100.400], ["M9", 226.160, 103.600],
  ["M9", 226.160, 112.400], ["M9", 226.160, 115.600], ["M9", 226.160, 118.800], ["M9", 226.160, 122.000], ["M9", 226.160, 125.200],
  ["M9", 269.360, 4.400], ["M9", 269.360, 7.600], ["M9", 269.360, 10.800], ["M9", 269.360, 14.000], ["M9", 269.360, 17.200],
  ["M9", 269.360, 26.000], ["M9", 269.360, 29.200], ["M9", 269.360, 32.400], ["M9", 269.360, 35.600], ["M9", 269.360, 38.800],
  ["M9", 269.360, 47.600], ["M9", 269.360, 50.800], ["M9", 269.360, 54.000], ["M9", 269.360, 57.200], ["M9", 269.360, 60.400],
  ["M9", 269.360, 69.200], ["M9", 269.360, 72.400], ["M9", 269.360, 75.600], ["M9", 269.360, 78.800], ["M9", 269.360, 82.000],
  ["M9", 269.360, 90.800], ["M9", 269.360, 94.000], ["M9", 269.360, 97.200], ["M9", 269.360, 100.400], ["M9", 269.360, 103.600],
  ["M9", 269.360, 112.400], ["M9", 269.360, 115.600], ["M9", 269.360, 118.800], ["M9", 269.360, 122.000], ["M9", 269.360, 125.200],
]
sources.VSS = [
  ["M9", 29.160, 15.200], ["M9", 29.160, 18.400], ["M9", 29.160, 21.600], ["M9", 29.160, 24.800], ["M9", 29.160, 28.000],
  ["M9", 29.160, 36.800], ["M9", 29.160, 40.000], ["M9", 29.160, 43.200], ["M9", 29.160, 46.400], ["M9", 29.160, 49.600],
  ["M9", 29.160, 58.400], ["M9", 29.160, 61.600], ["M9", 29.160, 64.800], ["M9", 29.160, 68.000], ["M9", 29.160, 71.200],
  ["M9", 29.160, 80.000], ["M9", 29.160, 83.200], ["M9", 29.160, 86.400], ["M9", 29.160, 89.600], ["M9", 29.160, 92.800],
  ["M9", 29.160, 101.600], ["M9", 29.160, 104.800], ["M9", 29.160, 108.000], ["M9", 29.160, 111.200], ["M9", 29.160, 114.400],
  ["M9", 29.160, 123.200], ["M9", 29.160, 126.400], ["M9", 29.160, 129.600], ["M9", 29.160, 132.800], ["M9", 29.160, 136.000],
  ["M9", 72.360, 15.200], ["M9", 72.360, 18.400], ["M9", 72.360, 21.600], ["M9", 72.360, 24.800], ["M9", 72.360, 28.000],
  ["M9", 72.360, 36.800], ["M9", 72.360, 40.000], ["M9", 72.360, 43.200], ["M9", 72.360, 46.400], ["M9", 72.360, 49.600],
  ["M9", 72.360, 58.400], ["M9", 72.360, 61.600], ["M9", 72.360, 64.800], ["M9", 72.360, 68.000], ["M9", 72.360, 71.200],
  ["M9", 72.360, 80.000], ["M9", 72.360, 83.200], ["M9", 72.360, 86.400], ["M9", 72.360, 89.600], ["M9", 72.360, 92.800],
  ["M9", 72.360, 101.600], ["M9", 72.360, 104.800], ["M9", 72.360, 108.000], ["M9", 72.360, 111.200], ["M9", 72.360, 114.400],
  ["M9", 72.360, 123.200], ["M9", 72.360, 126.400], ["M9", 72.360, 129.600], ["M9", 72.360, 132.800], ["M9", 72.360, 136.000],
  ["M9", 115.560, 15.200], ["M9", 115.560, 18.400], ["M9", 115.560, 21.600], ["M9", 115.560, 24.800], ["M9", 115.560, 28.000],
  ["M9", 115.560, 36.800], ["M9", 115.560, 40.000], ["M9", 115.560, 43.200], ["M9", 115.560, 46.400], ["M9", 115.560, 49.600],
  ["M9", 115.560, 58.400], ["M9", 115.560, 61.600], ["M9", 115.560, 64.800], ["M9", 115.560, 68.000], ["M9", 115.560, 71.200],
  ["M9", 115.560, 80.000], ["M9", 115.560, 83.200], ["M9", 115.560, 86.400], ["M9", 115.560, 89.600], ["M9", 115.560, 92.800],
  ["M9", 115.560, 101.600], ["M9", 115.560, 104.800], ["M9", 115.560, 108.000], ["M9", 115.560, 111.200], ["M9", 115.560, 114.400],
  ["M9", 115.560, 123.200], ["M9", 115.560, 126.400], ["M9", 115.560, 129.600], ["M9", 115.560, 132.800], ["M9", 115.560, 136.000],
  ["M9", 158.760, 15.200], ["M9", 158.760, 18.400], ["M9", 158.760, 21.600], ["M9", 158.760, 24.800], ["M9", 158.760, 28.000],
  ["M9", 158.760, 36.800], ["M9", 158.760, 40.000], ["M9", 158.760, 43.200], ["M9", 158.760, 46.400], ["M9", 158.760, 49.600],
  ["M9", 158.760, 58.400], ["M9", 158.760, 61.600], ["M9", 158.760, 64.800], ["M9", 158.760, 68.000], ["M9", 158.760, 71.200],
  ["M9", 158.760, 80.000], ["M9", 158.760, 83.200], ["M9", 158.760, 86.400], ["M9", 158.760, 89.600], ["M9", 158.760, 92.800],
  ["M9", 158.760, 101.600], ["M9", 158.760, 104.800], ["M9", 158.760, 108.000], ["M9", 158.760, 111.200], ["M9", 158.760, 114.400],
  ["M9", 158.760, 123.200], ["M9", 158.760, 126.400], ["M9", 158.760, 129.600], ["M9", 158.760, 132.800], ["M9", 158.760, 136.000],
  ["M9", 201.960, 15.200], ["M9", 201.960, 18.400], ["M9", 201.960, 21.600], ["M9", 201.960, 24.800], ["M9", 201.960, 28.000],
  ["M9", 201.960, 36.800], ["M9", 201.960, 40.000], ["M9", 201.960, 43.200], ["M9", 201.960, 46.400], ["M9", 201.960, 49.600],
  ["M9", 201.960, 58.400], ["M9", 201.960, 61.600], ["M9", 201.960, 64.800], ["M9", 201.960, 68.000], ["M9", 201.960, 71.200],
  ["M9", 201.960, 80.000], ["M9", 201.960, 83.200], ["M9", 201.960, 86.400], ["M9", 201.960, 89.600], ["M9", 201.960, 92.800],
  ["M9", 201.960, 101.600], ["M9", 201.960, 104.800], ["M9", 201.960, 108.000], ["M9", 201.960, 111.200], ["M9", 201.960, 114.400],
  ["M9", 201.960, 123.200], ["M9", 201.960, 126.400], ["M9", 201.960, 129.600], ["M9", 201.960, 132.800], ["M9", 201.960, 136.000],
  ["M9", 245.160, 15.200], ["M9", 245.160, 18.400], ["M9", 245.160, 21.600], ["M9", 245.160, 24.800], ["M9", 245.160, 28.000],
  ["M9", 245.160, 36.800], ["M9", 245.160, 40.000], ["M9", 245.160, 43.200], ["M9", 245.160, 46.400], ["M9", 245.160, 49.600],
  ["M9", 245.160, 58.400], ["M9", 245.160, 61.600], ["M9", 245.160, 64.800], ["M9", 245.160, 68.000], ["M9", 245.160, 71.200],
  ["M9", 245.160, 80.000], ["M9", 245.160, 83.200], ["M9", 245.160, 86.400], ["M9", 245.160, 89.600], ["M9", 245.160, 92.800],
  ["M9", 245.160, 101.600], ["M9", 245.160, 104.800], ["M9", 245.160, 108.000], ["M9", 245.160, 111.200], ["M9", 245.160, 114.400],
  ["M9", 245.160, 123.200], ["M9", 245.160, 126.400], ["M9", 245.160, 129.600], ["M9", 245.160, 132.800], ["M9", 245.160, 136.000],
  ["M9", 288.360, 15.200], ["M9", 288.360, 18.400], ["M9", 288.360, 21.600], ["M9", 288.360, 24.800], ["M9", 288.360, 28.000],
  ["M9", 288.360, 36.800], ["M9", 288.360, 40.000], ["M9", 288.360, 43.200], ["M9", 288.360, 46.400], ["M9", 288.360, 49.600],
  ["M9", 288.360, 58.400], ["M9", 288.360, 61.600], ["M9", 288.360, 64.800], ["M9", 288.360, 68.000], ["M9", 288.360, 71.200],
  ["M9", 288.360, 80.000], ["M9", 288.360, 83.200], ["M9", 288.360, 86.400], ["M9", 288.360, 89.600], ["M9", 288.360, 92.800],
  ["M9", 288.360, 101.600], ["M9", 288.360, 104.800], ["M9", 288.360, 108.000], ["M9", 288.360, 111.200], ["M9", 288.360, 114.400],
  ["M9", 288.360, 123.200], ["M9", 288.360, 126.400], ["M9", 288.360, 129.600], ["M9", 288.360, 132.800], ["M9", 288.360, 136.000],
]
