include = ["signoff/ats_top.limits.toml", "signoff/ats_top_bumps.toml"]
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
name = "select"
sdc = ["constraints/ats_top.select.sdc"]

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

# HARDENED PARTITIONS

[[macro]]
name = "ats_lane"
lef = "build/ats_lane/ats_lane.lef"
gds = "build/ats_lane/final.gds"
lib = { slow = "build/ats_lane/ats_lane_slow.lib", typical = "build/ats_lane/ats_lane_typ.lib", fast = "build/ats_lane/ats_lane_fast.lib" }

[[macro]]
name = "ats_template"
lef = "build/ats_template/ats_template.lef"
gds = "build/ats_template/final.gds"
lib = { slow = "build/ats_template/ats_template_slow.lib", typical = "build/ats_template/ats_template_typ.lib", fast = "build/ats_template/ats_template_fast.lib" }

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]",
         "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
         "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register is wider than 16 bits, so the upper half of the 32-bit write data is read by none"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "one lockup latch ends each of the top's 32 scan segments, ahead of scan_out, so the tester's capture of scan_out tolerates the top's clock skew"

# CROSSINGS
# The register port's handshake crosses between reg_clk and clk through
# two-stage synchronizers; its address, write data and read data are held
# while the handshake runs. Each reset enters through a synchronizer of
# its own domain.
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_front.request", "u_reg_back.back_ack", "u_reg_back.back_alive"]
reason = "request, acknowledge and the clk side's out-of-reset level of the register port's four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.request_addr", "u_reg_front.request_we", "u_reg_front.request_wdata", "u_reg_back.back_rdata"]
reason = "held from before the request is raised until its acknowledge falls, and loaded on the synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_rst_sync.stage1"]
reason = "asynchronous rst_n enters the clk domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reset.u_reg_rst_sync.stage1"]
reason = "asynchronous reg_rst_n enters the reg_clk domain's reset synchronizer"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped after the floorplan and stitched after global placement, between lane 1's scan outputs and scan_out; the RTL joins lane 1's scan outputs straight to scan_out, and every partition scan input as in the netlist"

# CLOCK OF THE SELECT MODE, AS IN FUNC
[[timing.clock]]
name = "clk"
modes = ["select"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "reg_clk"
modes = ["select"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

# PORTS IN THE SELECT AND SHIFT MODES, AS IN FUNC
[[timing.port]]
name = "ip_*"
modes = ["select", "shift"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = "ec_*"
modes = ["select", "shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "reg_*"
modes = ["select", "shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 20]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# PLANTED FAULTS
[[fault]]
patch = "tests/faults/short_select_settle.patch"
fails = "bench"
