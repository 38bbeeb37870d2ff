include = "signoff/ats_template.limits.toml"
design = "designs/ats_template.json"
patience = 2

[files]
synth = "build/ats_template/synth.v"
def = "build/ats_template/final.def"
gds = "build/ats_template/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ats_template.func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ats_template.bist.sdc"]

[[mode]]
name = "select"
sdc = ["constraints/ats_template.select.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ats_template.shift.sdc"]

# MEMORIES, WITH OWN MODELS; THE OTHER LEVELS' MEMORIES SERVE THE TOP'S BENCH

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

# SCAN OUTPUTS OF THE RTL
# The top's bench cannot see the partition's scan outputs, which feed lane
# 3's unused scan inputs in the RTL.
[[extra_bench]]
top = "scan_phase_tb"
files = ["tb/scan_phase_tb.sv"]
defines = ["DUT=ats_template"]
timescale = "1ns/1ps"

# STRUCTURE
[[allow]]
what = "latch"
names = ["g_scan*"]
reason = "one lockup latch ends each of the 32 scan segments, so shift paths between levels tolerate their clock skew"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement; the RTL ties the scan outputs low"

# CLOCK OF THE SELECT MODE, AS IN FUNC
[[timing.clock]]
name = "clk"
modes = ["select"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

# PORTS
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 80]
output_pct = [0, 30]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
input_pct = [2, 65]
output_pct = [0, 65]
