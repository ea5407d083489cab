rtl/rob_clock_gate.sv
rtl/rob_completion.sv
rtl/rob_csr_port.sv
rtl/rob_entry_store.sv
rtl/rob_free_map.sv
rtl/rob_ingress.sv
rtl/rob_invalidate.sv
rtl/rob_issue.sv
rtl/rob_link_store.sv
rtl/rob_merge.sv
rtl/rob_regfile_128x64.sv
rtl/rob_regs.sv
rtl/rob_release.sv
rtl/rob_rerequest.sv
rtl/rob_reset_sync.sv
rtl/rob_slice.sv
rtl/rob_slice_ingress.sv
rtl/rob_slice_regs.sv
rtl/rob_sram_256x128.sv
rtl/rob_sram_256x32.sv
rtl/rob_stream_select.sv
rtl/rob_stream_table.sv
rtl/rob_sync.sv
rtl/rob_tag_table.sv
rtl/rob_top.sv
rtl/rob_waiters.sv
tb/models/fakeram7_256x32.v
tb/models/fakeram_256x128.v
tb/models/fakeregfile_128x64.v
tb/models/icg_cell.v
tb/rob_ref_pkg.sv
tb/rob_tb.sv
