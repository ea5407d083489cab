source flow/common/two_corners.tcl
source flow/rob_slice/setup.tcl
source flow/common/clock_tools.tcl
read_stage 3_place
read_constraints func
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
# The clock is routed on M5 and M6, at a third of the resistance that the platform's
# estimate assumes.
set_wire_rc -clock -layer M5
run_hook clock_start

# SRAM CLOCK PINS
# Left on the tree, the SRAMs would get a tree of their own, balanced to the registers.
# They are taken off here and get a short branch of their own below.
set srams [concat [insts_of_master fakeram_256x128] [insts_of_master fakeram7_256x32]]
foreach sram $srams {
    [$sram findITerm clk] disconnect
}

# CLOCK ROOT
# The tree starts from a root buffer at the clock pin, which the SRAM clocks below also hang
# on. Left to itself, the tree builder put four cells on the pin in slice run 23, and the
# SRAMs then had no single root to join.
set clock_net [[[block] findBTerm core_clk] getNet]
set clock_root [odb::dbInst_create [block] [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] clock_root_buffer]
set tree_root_net [odb::dbNet_create [block] clock_root]
$tree_root_net setSigType CLOCK
foreach pin [$clock_net getITerms] {
    if {[$pin isInputSignal]} {
        $pin disconnect
        $pin connect $tree_root_net
    }
}
[$clock_root findITerm A] connect $clock_net
[$clock_root findITerm Y] connect $tree_root_net
set pin_box [[lindex [[[block] findBTerm core_clk] getBPins] 0] getBBox]
$clock_root setLocation [$pin_box xMin] [expr {[$pin_box yMin] - [dbu 2.0]}]
$clock_root setPlacementStatus PLACED
detailed_placement

# REGISTER TREE
# The tree builder balances the registers to within 12 ps. At 30 ps, the bound of release
# 1.0, the registers spread over 33 ps at FF, and the earliest of them would set the skew
# against the top's far registers. Every port register then stands well within 30 ps of
# the mean. Clock gates' branches are built and balanced with the rest.
clock_tree_synthesis -clk_nets clock_root {*}$::cts_skew_options(12)
estimate_parasitics -placement

# SRAM CLOCKS
# The SRAMs hang on the register tree's root buffer, the one cell at the clock pin, through
# a root buffer of their own for each pair of facing clock pins and one buffer among the
# pair. Each pair's buffer is then sized so that its SRAMs come 8 ps ahead of the registers'
# mean at SS. Hung on the clock pin itself, they came 15 to 38 ps ahead even with the
# smallest buffers, and set the skew at FF.
set sram_lead_ps 8
set sram_roots [feed_sram_clocks $srams $tree_root_net BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L 25]
detailed_placement
estimate_parasitics -placement
set sram_buffers [lmap root $sram_roots {[block] findInst [string map {_root_buffer _buffer} [$root getName]]}]
# With the tree's own root buffer at the pin, the pair buffers alone left the entry banks
# 16 ps ahead, so the root buffers are sized first.
balance_macro_clocks $sram_roots $sram_lead_ps $::clock_buffer_sizes
balance_macro_clocks $sram_buffers $sram_lead_ps $::clock_buffer_sizes
report_sram_clocks $srams

# CONSTRAINTS WITH THE TREE
# The port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_constraints func
set_wire_rc -clock -layer M5
estimate_parasitics -placement
run_hook clock_repair

# SETUP REPAIR
# LVT first. SLVT then goes only where LVT leaves a path short.
repair_timing -setup -skip_last_gasp -setup_margin 10
if {[worst_slack -max] < 0} {
    allow_slvt
    repair_timing -setup -setup_margin 10
    set_dont_use $::env(PNR_DONT_USE)
}

# HOLD REPAIR
# At SS and FF together. Hold buffers stay LVT, and their area is counted below against the
# limit of 10% of the cell area.
set hold_margin_ps 8
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 10
detailed_placement
check_placement
global_connect

puts [format "clock: SLVT %.1f%% of cells" [slvt_share]]
puts [format "clock: hold buffers %.2f%% of cell area" [hold_buffer_share]]
save_stage 4_cts

# REPORTS
estimate_parasitics -placement
set stage_name 4_cts
report_clock_skew > $build/reports/4_cts_skew.txt
report_clock_latency > $build/reports/4_cts_latency.txt
source flow/common/timing_report.tcl
run_hook clock_end
