source flow/common/two_corners.tcl
source flow/rob_top/setup.tcl
source flow/common/clock_tools.tcl
read_stage 4_cts
set hold_at_start [llength [hold_buffers]]
set clock_tree_built 1
read_constraints func
set_wire_rc -clock -layer M5
# Clock nets route on M5 and above, where the tree was estimated.
set_routing_layers -signal M2-$top_routing_layer -clock M5-$top_routing_layer
# M8 and M9 hold only the supply straps, but the platform gives them no resistance, which
# stops the parasitic estimates. The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# H-TREE LAYERS
# The feed and the trunk run on M7 in the spine, with M6 for their short jogs, and the legs
# on the reserved M6 tracks, which the slices' abstracts leave open. The fifth tap's leg
# runs upright in the spine, so it takes M7 as well. Every H-tree net is routed first and
# held to 5% over its shortest length: left to share the spine, the fifth tap's leg went
# up and down between M6 and M7 over 33 steps, two thirds longer than its slice twins.
foreach net [[block] getNets] {
    set name [$net getName]
    if {![string match htree_* $name]} continue
    set driver [driver_of $net]
    set driver_x [[$driver getBBox] xCenter]
    set driver_y [[$driver getBBox] yCenter]
    set length 0
    foreach pin [$net getITerms] {
        if {$pin eq $driver} continue
        set length [expr {$length + abs([[$pin getBBox] xCenter] - $driver_x) + abs([[$pin getBBox] yCenter] - $driver_y)}]
    }
    foreach port [$net getBTerms] {
        set length [expr {$length + abs([[$port getBBox] xCenter] - $driver_x) + abs([[$port getBBox] yCenter] - $driver_y)}]
    }
    set layers [expr {$name in {htree_feed htree_trunk htree_tap_top} ? "M6-M7" : "M6"}]
    set_net_routing -layers $layers -max_length [expr {1.05 * [microns $length] + 2.0}] [get_nets $name]
}

# TOP TREE LAYERS
# The nets of the top tree's tap buffer, roots and branches run up to 60 um along the
# spine, on M6 and M7. A rule of twice the width and spacing on them reached no wire, since
# the router wrote every segment at the default width, and its reserved room at global
# route left setup 77 ps short after the incremental route of top run 28.
foreach net [[block] getNets] {
    set name [$net getName]
    if {[regexp {^top_clock_(tap|root|branch)_} $name]} {
        set_net_routing -layers M6-M7 [get_nets $name]
    }
}

# GLOBAL ROUTE
# Any overflow stops the run here, with the congested places in the report. M6 keeps no
# reserve: over the slices it offers only the reserved tracks, and each wire there runs
# straight along one of them from its pin. With 25% on every layer, 2,897 tracks were over
# on the crossings of the table macros; these settings leave none over the tracks.
set_global_routing_layer_adjustment M2-M3 0.12
set_global_routing_layer_adjustment M4-M5 0.08
set_global_routing_layer_adjustment M6 0
set_global_routing_layer_adjustment M7 0.04
global_route -congestion_iterations 100 -congestion_report_file $build/reports/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
# The port delays count from a register picked at the mean clock arrival when the
# constraints are read, so they are read again on the global routes.
read_constraints func
set_wire_rc -clock -layer M5
puts [format "route: after global route, setup WNS %.1f ps, hold WNS %.1f ps at SS, %.1f ps at FF" \
    [worst_slack -max] [worst_slack -min -scene ss] [worst_slack -min -scene ff]]

# H-TREE TAPS
# Late arrival at SS and early arrival at FF, derates included, at each slice's clock pin and
# at the inputs of the top's root buffers.
set top_roots {}
foreach pin [[[block] findNet htree_tap_top] getITerms] {
    if {![$pin isOutputSignal]} {
        lappend top_roots [[$pin getInst] getName]/[[$pin getMTerm] getName]
    }
}
foreach pin [concat [lmap slice [insts_of_master rob_slice] {set pin [$slice getName]/core_clk}] $top_roots] {
    puts [format "route: tap %-20s %6.1f ps at SS, %6.1f ps at FF" $pin \
        [get_property [get_pins $pin] arrival_max_rise] [get_property [get_pins $pin] arrival_min_rise]]
}

# SLICE INPUT BUDGETS
# The inputs' budgets are held here already, so that the repair on global routes meets
# them before the detailed route. Left to the ECO, as in top runs 29 and 30, 56 or 57 slice
# inputs came over their budgets once the top's registers no longer led the slices', and
# mending them there changed 650 to 800 cells whose nets, routed again, cost setup inside
# the top.
set budget_mode func
source flow/common/slice_budgets.tcl
source flow/common/budget_holds.tcl
puts "route: [hold_slice_budgets 15] slice inputs held to their budgets"

# HOLD CELLS
# Hold repair may use the kit's delay cells, HB1xp67 to HB4xp67, which the platform's list
# of barred cells shuts out with every other xp cell. At FF on a light load HB4xp67 delays
# 34 ps for the area of a BUFx4, which delays 16 ps, and BUFx4 had made up 1,800 of the
# top's hold buffers in top run 34. Setup repair still goes without them.
set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
proc repair_hold {margin_ps} {
    unset_dont_use $::delay_cells
    repair_timing -hold -hold_margin $margin_ps -max_buffer_percent 10 {*}$::hold_repair_options
    set_dont_use $::env(PNR_DONT_USE)
}

# REPAIR ON GLOBAL ROUTES
# Hold is repaired here first, once the legs into the slices run on their tracks. Setup is
# repaired to a margin of 15 ps, which the ECO and flat timing then draw on.
set setup_margin_ps 15
global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp -setup_margin $setup_margin_ps
if {[worst_slack -max] < $setup_margin_ps} {
    allow_slvt
    repair_timing -setup -setup_margin $setup_margin_ps
    set_dont_use $::env(PNR_DONT_USE)
}
# This repair stops at its cap of buffers and leaves the rest to the ECO, which repairs
# on extracted wires. The cap is a tenth of the instances, and it counts every hold buffer
# that this session has added. What it added and the hold it leaves are printed for the
# run record.
set instances_before [llength [[block] getInsts]]
repair_hold 8
set hold_added [expr {[llength [hold_buffers]] - $hold_at_start}]
set hold_cap [expr {$instances_before / 10}]
puts [format "rob_top route: hold repair added %d buffers in this stage against its cap of %d%s, hold WNS %.1f ps at SS and %.1f ps at FF" \
    $hold_added $hold_cap [expr {$hold_added >= $hold_cap ? " (cap reached)" : ""}] \
    [worst_slack -min -scene ss] [worst_slack -min -scene ff]]
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_grt_congestion_repair.rpt
estimate_parasitics -global_routing

# FURTHER ROUNDS
# The incremental route after the repair can lead a changed net round the crowded places
# of u_waiters, and a gate that the repair made small then drives a long wire: in top run
# 32 setup fell from +23.0 ps on the repair's estimate to -69.6 ps on the new routes, on a
# NAND2x1 that drove 22.5 fF at a 292 ps slew. Up to two more rounds repair on the new
# routes, making no cell smaller, and route the changes again. SLVT comes in only where
# the LVT cells leave setup short: allowed at once, the second round of top run 33 swapped
# 3,024 cells to SLVT, and hold repair then added 481 buffers.
for {set round 2} {$round <= 3 && [worst_slack -max] < $setup_margin_ps} {incr round} {
    puts [format "route: round %d from setup WNS %.1f ps, TNS %.1f ps" $round [worst_slack -max] [total_negative_slack -max]]
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin_ps -skip_size_down
    if {[worst_slack -max] < 0} {
        allow_slvt
        repair_timing -setup -setup_margin 0 -skip_size_down
        set_dont_use $::env(PNR_DONT_USE)
    }
    repair_hold 8
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/reports/5_1_grt_congestion_round$round.rpt
    estimate_parasitics -global_routing
}
set stage_name 5_1_grt
source flow/common/timing_report.tcl
puts [format "route: after repair, setup WNS %.1f ps, hold WNS %.1f ps at SS, %.1f ps at FF, hold buffers %.2f%% of cell area" \
    [worst_slack -max] [worst_slack -min -scene ss] [worst_slack -min -scene ff] [hold_buffer_share]]
save_stage 5_1_grt

# Detailed routing starts only when global routing has nearly met setup and hold. The
# ECO on extracted parasitics closes the last 10 ps of hold, as it did from -8.0 ps at
# global route to +2.2 ps flat at FF once the slices delayed their clock root. Setup on the
# extracted route read from 29.5 ps better to 47 ps worse than at global route in top runs
# 15 and 16, so the route goes ahead from -50 ps and the ECO and sign-off judge it.
set setup_limit_ps -50
set hold_limit_ps -10
if {[worst_slack -max] < $setup_limit_ps || [worst_slack -min] < $hold_limit_ps} {
    error "route: timing too far from met at global route; not routed in detail"
}

# FILL
source flow/common/fill.tcl
filler_placement $fill_cells
global_connect

# DETAILED ROUTE
detailed_route -output_drc $build/reports/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer -verbose 1
set antenna_nets [check_antennas -report_file $build/reports/5_route_antenna.rpt]
puts "route: $antenna_nets antenna violations"
global_connect
check_placement
save_stage 5_route
