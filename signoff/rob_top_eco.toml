include = "signoff/rob_top.limits.toml"
design = "eco/counter_freeze/rob_top.json"
patience = 3

[files]
synth = "build/eco/counter_freeze/synth/1_synth.v"
def = "build/eco/counter_freeze/layout/6_final.def"
gds = "build/eco/counter_freeze/layout/6_final.gds"

# Release 1.2's routed top is the start. The counter freeze bit is made on its spare
# cells in metal alone: no cell is added, removed, resized or moved, and the fill and the
# power grid above M7 stay as they are.
[frozen]
start = "build/rob_top/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
except = ["spare_g*_sdfhx1_*"]
reason = "metal-only ECO of release 1.2's top for the counter freeze bit of CONTROL; the spare flip-flop that becomes the freeze register leaves its group's tie net for the clock leaf of issue_pause, which the clock tree check names, and no other spare is named"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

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

[[allow]]
what = "unread_input"
names = ["cpl_data[61]", "cpl_data[62]", "cpl_data[63]", "cpl_data[64]", "cpl_data[67]", "cpl_data[68]", "cpl_data[69]", "cpl_data[70]", "cpl_data[76]", "cpl_data[77]", "cpl_data[78]", "cpl_data[79]", "cpl_data[80]", "cpl_data[81]", "cpl_data[82]", "cpl_data[83]", "cpl_data[84]", "cpl_data[85]", "cpl_data[86]", "cpl_data[87]", "cpl_data[88]", "cpl_data[89]", "cpl_data[90]", "cpl_data[91]", "cpl_data[92]", "cpl_data[93]", "cpl_data[94]", "cpl_data[95]"]
reason = "the write, execute, privileged, global, size and memory-attribute bits and the PASID of a completion are not used by the block, as the interface specification's completion layout states"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_port.transfer_request", "u_csr_port.core_ack"]
reason = "four-phase handshake of the control port: the request level enters core_clk and the acknowledge level returns to cfg_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr_port.access_write", "u_csr_port.access_address", "u_csr_port.access_write_data"]
reason = "held from before the request rises until the acknowledge is seen; core_clk reads them only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_csr_port.core_read_data"]
reason = "held from before the acknowledge rises until the request falls; cfg_clk takes it into csr_rdata only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage", "u_slice_reset.first_stage", "u_slice_reset.second_stage"]
reason = "the raw core reset clears only the two stages of the top's and the slices' reset synchronizers, which release it on core_clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["cfg_rst_n"]
to = ["u_cfg_reset.first_stage", "u_cfg_reset.second_stage"]
reason = "the raw control reset clears only the two stages of its reset synchronizer, which releases it on cfg_clk"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_in"]
to = ["u_slice*.scan_in"]
reason = "functional mode holds scan_en low and removes the scan pins' setup checks, so these pins count as asynchronous; inside each slice they reach only the SI pins of scan flip-flops whose SE follows scan_en (the scan enable check), so no register takes them in this mode; shift mode times them on core_clk"
