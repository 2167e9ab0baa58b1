include = "signoff/hlt_r128.limits.toml"
# Release 3.0, the level hlt_r128: release 1.3's function with a replay buffer of 128 flits in eight 128x64
# macros, synthesized whole and laid out anew in an outline of its own with spare cells. The design description
# and bench are the patched copy's that make r128-src writes, with paths from the project's root.
design = "build/hlt_r128/design.json"

[vars]
layout = "build/hlt_r128"

[files]
synth = "$layout/synth/hlt.v"
def = "$layout/routed_eco/hlt.def"
gds = "$layout/gds/hlt.gds"

[[mode]]
name = "func"
sdc = ["constraints/hlt_r128_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hlt_r128_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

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

# The derivative keeps release 1.3's ports and their order on each edge, against release 1.3's final layout,
# which make rebuilds byte-equal in build/hlt_timer_off.
# Not kept, with their reasons:
# - pins, outline: the die is smaller, so every pin stands at a new place along its edge.
# - netlist, logic, placement, clock_tree, base_layers: the block is synthesized and laid out anew.
[frozen]
start = "build/hlt_timer_off/droute/hlt.def"
keep = ["ports", "pin_order"]
