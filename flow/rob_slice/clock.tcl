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

# CLOCK ROOT DELAY
# The top's own tree below its H-tree tap is about 160 ps longer at SS than this tree, so
# the slice's clock waits in a chain of buffers at its pin. That keeps the skew between the
# two levels inside the target, with the SRAMs still fed ahead of the registers.
set root_delay_cells 5
set port [[block] findBTerm core_clk]
set port_net [$port getNet]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set sinks [$port_net getITerms]
set delayed $port_net
for {set index 1} {$index <= $root_delay_cells} {incr index} {
    set cell [odb::dbInst_create [block] $chain_master clock_delay_${index}_buffer]
    set net [odb::dbNet_create [block] clock_delay_$index]
    $net setSigType CLOCK
    [$cell findITerm A] connect $delayed
    [$cell findITerm Y] connect $net
    $cell setLocation [$pin_box xMin] [expr {[$pin_box yMin] + [dbu [expr {2.0 + 1.0 * $index}]]}]
    $cell setPlacementStatus PLACED
    set delayed $net
}
foreach pin $sinks {
    $pin disconnect
    $pin connect $delayed
}

# REGISTER TREE
# Every port register must stand within 30 ps of the mean, so the tree is bounded there.
# Clock gates' branches are built and balanced with the rest.
clock_tree_synthesis {*}$::cts_skew_options(30)
estimate_parasitics -placement

# SRAM CLOCKS
# The SRAMs take their clock from a buffer at the clock pin, through one buffer for each
# pair of facing clock pins. That put them 40 to 55 ps ahead of the registers at SS in
# slice run 11. In the release run the root buffer drove 190 um of wire at a 91 ps slew,
# and they came 25 to 40 ps behind, so hold repair pads all of the SRAMs' 55 ps hold.
feed_sram_clocks $srams $delayed BUFx12f_ASAP7_75t_L 25
detailed_placement
estimate_parasitics -placement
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
