source flow/common/two_corners.tcl
source flow/rob_top/setup.tcl
source flow/common/clock_tools.tcl
source flow/common/eco_tools.tcl
source flow/common/fill.tcl
read_stage 5_route
set clock_tree_built 1
read_constraints func
set_routing_layers -signal M2-$top_routing_layer -clock M5-$top_routing_layer
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
# Extraction drops the router's patches, so each database is written before it.
write_db $build/5_eco.odb

# EXTRACTED TIMING
# The route still has shorts and opens, so extraction keeps its result despite them, and
# the router's count stands in the run record.
proc extract_both_corners {name} {
    extract_parasitics -ext_model_file $::rules {*}$::extract_options
    write_spef $::build/$name.spef
    read_spef -corner ss $::build/$name.spef
    read_spef -corner ff $::build/$name.spef
}
extract_both_corners 5_eco_before
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "eco: before, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $setup_before [total_negative_slack -max] $hold_before]

# REPAIR
# Only cells on failing paths change. Unchanged cells stay locked while the new ones are
# legalized, and only the nets of changed cells are routed again.
set setup_margin_ps 3
set hold_margin_ps 4
if {$setup_before < $setup_margin_ps || $hold_before < $hold_margin_ps} {
    set snapshot [placement_snapshot]
    remove_fillers
    global_route -start_incremental
    if {$setup_before < $setup_margin_ps} {
        repair_timing -setup -setup_margin $setup_margin_ps
    }
    repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 10

    set locked {}
    foreach inst [[block] getInsts] {
        if {[dict exists $snapshot [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
}
puts [format "eco: after, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, hold buffers %.2f%% of cell area" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [hold_buffer_share]]
