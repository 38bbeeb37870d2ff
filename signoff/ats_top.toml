include = "signoff/ats_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ats_top/synth.v"
def = "build/ats_top/final.def"
gds = "build/ats_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ats_top.func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ats_top.bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ats_top.shift.sdc"]

# MEMORIES, WITH OWN MODELS

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement; the RTL ties the scan outputs low"
