source flow/common/two_corners.tcl
source flow/rob_top/setup.tcl
source flow/common/clock_tools.tcl
source flow/rob_top/scan_enable.tcl
read_stage 4_cts
source flow/rob_top/budget_libraries.tcl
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
# Each net's layers and longest length go to the router through a hook.
set net_routes {}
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
    dict set net_routes $name [list $layers [expr {1.05 * [microns $length] + 2.0}]]
}

# The feed, the trunk and the fifth leg run in the spine beside the top's signal wires.
# Routed at default spacing, the trunk's north half ran along neighbours on three quarters
# of its M7 length in release 1.3 and came 3 ps after the south half, which ran over the
# quiet table column. The fifth leg took 13 fF of its 22 fF from neighbours, which moved
# its tap and the north taps with every route, and the feed's coupling moved all five
# taps together between the route stage's quick route and the final one (top runs 67 to
# 69). One free track on each side made their load the same in every route. Under the
# crosstalk bound at 1.1 GHz, coupling doubled at SS, that one track still let the taps move
# 10 to 16 ps (top run 78): two free tracks on each side, with the BUFx24 on the feed and the
# trunk, bring the move down to the figures of the release's run record.
create_ndr -name htree_spacing -spacing {M6:M7 0.160}
foreach name {htree_feed htree_trunk htree_tap_top} {
    assign_ndr -ndr htree_spacing -net $name
}

# TOP TREE LAYERS
# The nets of the top tree's tap buffer, roots and branches run up to 60 um along the
# spine, on M6 and M7. A rule of twice the width and spacing on them reached no wire, since
# the router wrote every segment at the default width, and its reserved room at global
# route left setup 77 ps short after the incremental route of top run 28.
foreach net [[block] getNets] {
    set name [$net getName]
    if {[regexp {^top_clock_(tap|root|branch)_} $name]} {
        dict set net_routes $name [list M6-M7 ""]
    }
}
set net_routes_held 0
run_hook rob_top/net_routing
if {$net_routes_held != [dict size $net_routes]} {
    error "route: $net_routes_held of [dict size $net_routes] H-tree and top tree nets held to their layers"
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

# CLOCK WIRES
# On global routes the H-tree legs over the slices are estimated 35% light and the fifth
# leg 24% heavy, which put the top's tap 12 ps late against the extraction in release 1.3
# and sent hold repair after paths that the extracted layout does not have. The whole
# design is therefore routed in detail here in a few quick passes and extracted. The
# H-tree keeps its wires, whose cells do not move again, and every clock net keeps its
# extracted parasitics through the stage; all other wires are taken out and routed at
# the end. Parasitics of a quick route taken back whole came 4 to 7 ps early against the
# final route (top run 71), whose H-tree had found other ways among the repaired nets.
set clock_spef $build/5_1_clock.spef
set clock_nets {}
set reached {}
set nets [list [[[block] findBTerm core_clk] getNet] [[[block] findBTerm cfg_clk] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $reached [$net getName]]} continue
    dict set reached [$net getName] 1
    lappend clock_nets [$net getName]
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {![$pin isInputSignal] || [[$inst getMaster] isBlock] || [[$pin getMTerm] getName] ni {A CLK}
                || ![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
}
proc estimate_on_routes {} {
    estimate_parasitics -global_routing
    read_spef $::clock_spef
}
file delete $clock_spef
run_hook rob_top/clock_parasitics
if {![file exists $clock_spef]} {
    error "route: no clock parasitics in $clock_spef"
}
set kept 0
set taken 0
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[string match htree_* [$net getName]] || [$net getName] eq "core_clk"} {
        foreach pin [$net getITerms] {
            if {[[$pin getInst] getPlacementStatus] eq "PLACED"} {
                [$pin getInst] setPlacementStatus FIRM
            }
        }
        incr kept
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr taken
    }
}
puts "route: $kept H-tree nets keep their wires, $taken other nets' wires taken out"
estimate_on_routes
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
proc report_taps {file} {
    set taps [open $file w]
    foreach pin [concat [lmap slice [insts_of_master rob_slice] {set pin [$slice getName]/core_clk}] $::top_roots] {
        set late [get_property [get_pins $pin] arrival_max_rise]
        set early [get_property [get_pins $pin] arrival_min_rise]
        puts [format "route: tap %-20s %6.1f ps at SS, %6.1f ps at FF" $pin $late $early]
        puts $taps [format "%s %.2f %.2f" $pin $late $early]
    }
    close $taps
}
report_taps $build/reports/5_1_taps_global.txt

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
set hold_margin_ps 8
global_route -start_incremental
# A tenth of each slew limit is kept in hand for the detailed route, whose wires came out
# slower than the estimate on 11 pins of top run 70. The scan enable tree is repaired in
# the same call, on its own global routes.
free_scan_enable
estimate_on_routes
repair_design -slew_margin 10
hold_scan_enable route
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
repair_hold $hold_margin_ps
set hold_added [expr {[llength [hold_buffers]] - $hold_at_start}]
set hold_cap [expr {$instances_before / 10}]
puts [format "rob_top route: hold repair added %d buffers in this stage against its cap of %d%s, hold WNS %.1f ps at SS and %.1f ps at FF" \
    $hold_added $hold_cap [expr {$hold_added >= $hold_cap ? " (cap reached)" : ""}] \
    [worst_slack -min -scene ss] [worst_slack -min -scene ff]]
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_grt_congestion_repair.rpt
estimate_on_routes

# FURTHER ROUNDS
# The incremental route after the repair can lead a changed net round the crowded places
# of u_waiters, and a gate that the repair made small then drives a long wire: in top run
# 32 setup fell from +23.0 ps on the repair's estimate to -69.6 ps on the new routes, on a
# NAND2x1 that drove 22.5 fF at a 292 ps slew. Up to two more rounds repair on the new
# routes, making no cell smaller, and route the changes again. SLVT comes in only where
# the LVT cells leave setup short: allowed at once, the second round of top run 33 swapped
# 3,024 cells to SLVT, and hold repair then added 481 buffers. A round also runs where
# hold falls short on the new routes.
for {set round 2} {$round <= 3 && ([worst_slack -max] < $setup_margin_ps || [worst_slack -min] < $hold_margin_ps)} {incr round} {
    puts [format "route: round %d from setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $round [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin_ps -skip_size_down
    if {[worst_slack -max] < 0} {
        allow_slvt
        repair_timing -setup -setup_margin 0 -skip_size_down
        set_dont_use $::env(PNR_DONT_USE)
    }
    repair_hold $hold_margin_ps
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/reports/5_1_grt_congestion_round$round.rpt
    estimate_on_routes
}
report_taps $build/reports/5_1_taps.txt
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
