source flow/common/two_corners.tcl
source flow/rob_slice/setup.tcl
source flow/common/clock_tools.tcl
source flow/common/eco_tools.tcl
source flow/common/fill.tcl

# One mode a session: scan shift first, whose inputs carry no hold delay from the spine,
# then the functional mode on the result.
set mode $::env(ECO_MODE)
read_stage $::env(ECO_FROM)
set ::clock_tree_built 1
read_constraints $mode
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# EXTRACTED TIMING
# The stage before wrote its extraction. Extracting here would drop the router's patches
# from the database, so it comes only after the database is written.
proc read_extraction {stage} {
    read_spef -corner ss $::build/$stage.spef
    read_spef -corner ff $::build/$stage.spef
}
read_extraction $::env(ECO_FROM)
write_db $build/5_eco.odb
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "eco: $mode before, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $setup_before [total_negative_slack -max] $hold_before]
run_hook eco_start

# REPAIR
# Unchanged cells stay locked while the new and resized ones are legalized.
set setup_margin_ps 3
set hold_margin_ps 4
if {$setup_before < $setup_margin_ps || $hold_before < $hold_margin_ps} {
    set snapshot [placement_snapshot]
    remove_fillers
    global_route -start_incremental
    if {$setup_before < $setup_margin_ps} {
        repair_timing -setup -setup_margin $setup_margin_ps
    }
    if {[worst_slack -max] < 0} {
        allow_slvt
        repair_timing -setup -setup_margin $setup_margin_ps
        set_dont_use $::env(PNR_DONT_USE)
    }
    repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 10

    set fixed {}
    foreach inst [[block] getInsts] {
        if {[dict exists $snapshot [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend fixed $inst
        }
    }
    detailed_placement
    foreach inst $fixed {
        $inst setPlacementStatus PLACED
    }
    filler_placement $fill_cells
    global_connect

    set touched [touched_nets $snapshot]
    puts "eco: [llength $touched] nets rerouted"
    destroy_wires $touched
    global_route -end_incremental
    detailed_route -output_drc $build/reports/5_eco_${mode}_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer -verbose 1
    check_antennas -report_file $build/reports/5_eco_${mode}_antenna.rpt
    global_connect
    check_placement
    write_db $build/5_eco.odb
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $build/5_eco.spef
    read_extraction 5_eco
} elseif {$::env(ECO_FROM) ne "5_eco"} {
    file copy -force $build/$::env(ECO_FROM).spef $build/5_eco.spef
}

puts [format "eco: $mode after, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
puts [format "eco: SLVT %.1f%% of cells, hold buffers %.2f%% of cell area" [slvt_share] [hold_buffer_share]]
run_hook eco_end
