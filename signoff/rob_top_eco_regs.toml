include = "signoff/rob_top_eco.toml"

# The mutants of this run are drawn from the register block, which the ECO changes, and
# from the top module's own few statements, which the tool does not let a run keep: the
# other modules are simulated as written.

[[mutants.keep]]
module = "rob_completion"
reason = "unchanged by the counter freeze ECO; its mutants are drawn by rob_top_eco"

[[mutants.keep]]
module = "rob_csr_port"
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
module = "rob_merge"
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
module = "rob_tag_table"
reason = "unchanged by the counter freeze ECO; its mutants are drawn by rob_top_eco"

[[mutants.keep]]
module = "rob_waiters"
reason = "unchanged by the counter freeze ECO; its mutants are drawn by rob_top_eco"
