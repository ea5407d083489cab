include = "signoff/rob_slice.limits.toml"
design = "designs/rob_slice.json"

[files]
synth = "build/rob_slice/1_synth.v"
def = "build/rob_slice/6_final.def"
gds = "build/rob_slice/6_final.gds"

[[timing.port]]
name = "core_clk"
driver = "BUFx8_ASAP7_75t_L"

# Port budgets of the 909 ps grade (the plan, Slice port budgets): the top keeps 600 ps of
# every data port and 540 ps of the synchronized reset, 700 ps of the attribute bus.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.54]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "sreq_*"
modes = ["func"]
input_ns = [0.02, 0.6]

[[timing.port]]
name = "tag_*"
modes = ["func"]
input_ns = [0.02, 0.6]

[[timing.port]]
name = "rel_credit"
modes = ["func"]
input_ns = [0.02, 0.6]

[[timing.port]]
name = "done_*"
modes = ["func"]
input_ns = [0.02, 0.6]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.02, 0.7]

# In shift mode the functional inputs keep the 20 ps minimum of their hold cells in the
# spine; the scan inputs come from the neighbouring chain with none.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 6.0]

[[mode]]
name = "func"
sdc = ["constraints/rob_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[coverage.exclude]]
module = "rob_link_store"
text = ["bypass_q <= hit_tail ?"]
reason = "a link read is accepted only into a bank whose write queue is not full, so the queue slot behind the head is never valid when a read is taken and hit_tail is always 0 there"
