include = "signoff/rob_top_eco.toml"

# Every mutant of this run is drawn from the register block, which the ECO changes: the
# other modules are simulated as written.

[[mutants.keep]]
module = "rob_clock_gate"
reason = "unchanged by the counter freeze ECO; its mutants are drawn by rob_top_eco"

[[mutants.keep]]
module = "rob_completion"
reason = "unchanged by the counter freeze ECO; its mutants are drawn by rob_top_eco"

[[mutants.keep]]
module = "rob_csr_port"
reason = "unchanged by the counter freeze ECO; its mutants are drawn by rob_top_eco"

[[mutants.keep]]
module = "rob_entry_store"
reason = "unchanged by the counter freeze ECO; its mutants are drawn by rob_top_eco"

[[mutants.keep]]
module = "rob_free_map"
reason = "unchanged by the counter freeze ECO; its mutants are drawn by rob_top_eco"

[[mutants.keep]]
module = "rob_ingress"
reason = "unchanged by the counter freeze ECO; its mutants are drawn by rob_top_eco"

[[mutants.keep]]
module = "rob_invalidate"
reason = "unchanged by the counter freeze ECO; its mutants are drawn by rob_top_eco"

[[mutants.keep]]
module = "rob_issue"
reason = "unchanged by the counter freeze ECO; its mutants are drawn by rob_top_eco"

[[mutants.keep]]
module = "rob_link_store"
reason = "unchanged by the counter freeze ECO; its mutants are drawn by rob_top_eco"

[[mutants.keep]]
module = "rob_merge"
reason = "unchanged by the counter freeze ECO; its mutants are drawn by rob_top_eco"

[[mutants.keep]]
module = "rob_regfile_128x64"
reason = "unchanged by the counter freeze ECO; its mutants are drawn by rob_top_eco"

[[mutants.keep]]
module = "rob_release"
reason = "unchanged by the counter freeze ECO; its mutants are drawn by rob_top_eco"

[[mutants.keep]]
module = "rob_rerequest"
reason = "unchanged by the counter freeze ECO; its mutants are drawn by rob_top_eco"

[[mutants.keep]]
module = "rob_reset_sync"
reason = "unchanged by the counter freeze ECO; its mutants are drawn by rob_top_eco"

[[mutants.keep]]
module = "rob_slice"
reason = "unchanged by the counter freeze ECO; its mutants are drawn by rob_top_eco"

[[mutants.keep]]
module = "rob_slice_ingress"
reason = "unchanged by the counter freeze ECO; its mutants are drawn by rob_top_eco"

[[mutants.keep]]
module = "rob_slice_regs"
reason = "unchanged by the counter freeze ECO; its mutants are drawn by rob_top_eco"

[[mutants.keep]]
module = "rob_sram_256x128"
reason = "unchanged by the counter freeze ECO; its mutants are drawn by rob_top_eco"

[[mutants.keep]]
module = "rob_sram_256x32"
reason = "unchanged by the counter freeze ECO; its mutants are drawn by rob_top_eco"

[[mutants.keep]]
module = "rob_stream_select"
reason = "unchanged by the counter freeze ECO; its mutants are drawn by rob_top_eco"

[[mutants.keep]]
module = "rob_stream_table"
reason = "unchanged by the counter freeze ECO; its mutants are drawn by rob_top_eco"

[[mutants.keep]]
module = "rob_sync"
reason = "unchanged by the counter freeze ECO; its mutants are drawn by rob_top_eco"

[[mutants.keep]]
module = "rob_tag_table"
reason = "unchanged by the counter freeze ECO; its mutants are drawn by rob_top_eco"

[[mutants.keep]]
module = "rob_top"
reason = "unchanged by the counter freeze ECO; its mutants are drawn by rob_top_eco"

[[mutants.keep]]
module = "rob_waiters"
reason = "unchanged by the counter freeze ECO; its mutants are drawn by rob_top_eco"
