source flow/common/two_corners.tcl
source flow/rob_top/setup.tcl
source flow/common/clock_tools.tcl
source flow/common/eco_tools.tcl
source flow/common/fill.tcl
source flow/rob_top/scan_enable.tcl
read_stage 5_route
source flow/rob_top/budget_libraries.tcl
set clock_tree_built 1
read_constraints func
set_routing_layers -signal M2-$top_routing_layer -clock M5-$top_routing_layer
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
# Extraction drops the router's patches, so each database is written before it.
write_db $build/5_eco.odb

# EXTRACTED TIMING
proc extract_both_corners {name} {
    extract_parasitics -ext_model_file $::rules
    write_spef $::build/$name.spef
    read_spef -corner ss $::build/$name.spef
    read_spef -corner ff $::build/$name.spef
}
extract_both_corners 5_eco_before

# The port delays count from the register nearest the mean clock arrival, which the
# constraints pick when they are read. Read before the parasitics, they can pick one well
# off the extracted mean, and sign-off found input-port hold misses of up to 10 ps at FF
# that this session had not seen. They are read again on the extracted route.
read_constraints func

set snapshot [placement_snapshot]
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "eco: before, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $setup_before [total_negative_slack -max] $hold_before]

# REPAIR
# Only cells on failing paths change. Unchanged cells stay locked while the new ones are
# legalized, and only the nets of changed cells are routed again. Setup repair makes no
# cell smaller here: each changed cell's nets are routed again in a full layout, and in
# top run 30 the repair made 355 cells smaller, one of whose nets came back from the
# router 94.5 um long against 26.8 um, and setup fell from +5.5 ps on the repair's
# estimate to -62.2 ps extracted. The setup margin leaves room for that step and for flat
# timing, which reads the slices' own netlists: at 12 ps top run 39 ended at +12.3 ps flat,
# at 20 ps top run 40 at +22.3 ps. A second round starts from the extracted
# result of the first when that still misses setup or hold. Hold repair may use the kit's
# delay cells, as in the route stage.
set setup_margin_ps 20
set hold_margin_ps 4
set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
set setup_now $setup_before
set hold_now $hold_before
# Slew and load limits are repaired here as well on the extracted wires: the route stage's
# estimate left 11 pins over the 320 ps slew limit at SS in top run 70. They are counted
# with scan_en free, so that its tree counts too.
proc limits_broken {} {
    free_scan_enable
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    hold_scan_enable eco
    return $count
}
set limits_now [limits_broken]
puts "eco: $limits_now slew and capacitance violations"
for {set round 1} {$round <= 2 && ($limits_now || $setup_now < $setup_margin_ps || $hold_now < ($round == 1 ? $hold_margin_ps : 0))} {incr round} {
    if {$round > 1} {
        puts [format "eco: round %d from setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $round $setup_now [total_negative_slack -max] $hold_now]
        set snapshot [placement_snapshot]
    }
    remove_fillers
    global_route -start_incremental
    if {$limits_now} {
        free_scan_enable
        repair_design
        hold_scan_enable eco
    }
    if {$setup_now < $setup_margin_ps} {
        repair_timing -setup -setup_margin $setup_margin_ps -skip_size_down
    }
    if {[worst_slack -max] < $setup_margin_ps} {
        allow_slvt
        repair_timing -setup -setup_margin $setup_margin_ps -skip_size_down
        set_dont_use $::env(PNR_DONT_USE)
    }
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 10
    set_dont_use $::env(PNR_DONT_USE)

    set locked {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[dict exists $snapshot $name] && [lindex [dict get $snapshot $name] 0] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    filler_placement $fill_cells
    global_connect

    set touched [touched_nets $snapshot]
    puts "eco: [llength $touched] nets routed again"
    destroy_wires $touched
    global_route -end_incremental
    detailed_route -output_drc $build/reports/5_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer -verbose 1
    global_connect
    check_placement
    write_db $build/5_eco.odb
    extract_both_corners 5_eco_after
    set setup_now [worst_slack -max]
    set hold_now [worst_slack -min]
    set limits_now [limits_broken]
}
puts [format "eco: after, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d slew and capacitance violations, hold buffers %.2f%% of cell area" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] $limits_now [hold_buffer_share]]
