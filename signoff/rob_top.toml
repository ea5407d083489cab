include = "signoff/rob_top.limits.toml"
design = "designs/rob_top.json"
patience = 3

[files]
synth = "build/rob_top/1_synth.v"
def = "build/rob_top/6_final.def"
gds = "build/rob_top/6_final.gds"

[[timing.port]]
name = "core_clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "cfg_clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "scan_in[19]"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out[19]"
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/rob_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "rob_slice"
lef = "build/rob_slice/views/rob_slice.lef"
gds = "build/rob_slice/6_final.gds"
lib = { slow = "build/rob_slice/views/rob_slice_ss.lib", fast = "build/rob_slice/views/rob_slice_ff.lib", typical = "build/rob_slice/views/rob_slice_tt.lib" }
report = "build/signoff/rob_slice/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[coverage.exclude]]
module = "rob_link_store"
text = ["bypass_q <= hit_tail ?"]
reason = "a link read is accepted only into a bank whose write queue is not full, so the queue slot behind the head is never valid when a read is taken and hit_tail is always 0 there"
