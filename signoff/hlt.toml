include = "signoff/hlt.limits.toml"
design = "design.json"

[files]
synth = "build/hlt/synth/hlt.v"
def = "build/hlt/place/hlt.def"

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
