source flow/common/two_corners.tcl
source flow/rob_slice/setup.tcl
source flow/common/clock_tools.tcl
read_stage 4_cts
set ::clock_tree_built 1
read_constraints func
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
run_hook route_start

# GLOBAL ROUTE
# A tenth of each layer is held back for pin access and the detailed router's detours. With
# a quarter, the stream table's comparators and one bank channel mouth overflowed by a track
# or two on about 50 gcell edges, all of which had free tracks left, and with a fifth on 17.
set_global_routing_layer_adjustment M2-$top_routing_layer 0.10
global_route -congestion_iterations 100 -congestion_report_file $build/reports/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "route: after global route, setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [worst_slack -min]]

# REPAIR ON GLOBAL ROUTES
# Cells that the repair adds or moves get their routes at the end of the incremental session.
global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp -setup_margin 5
if {[worst_slack -max] < 0} {
    allow_slvt
    repair_timing -setup -setup_margin 5
    set_dont_use $::env(PNR_DONT_USE)
}
repair_timing -hold -hold_margin 8 -max_buffer_percent 10
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_route_congestion_repair.rpt
estimate_parasitics -global_routing
puts [format "route: after repair, setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [worst_slack -min]]
run_hook route_global_end

# FILL
# Every row is filled, as the rule deck wants, before the detailed route, so that the
# router sees the decaps' metal.
source flow/common/fill.tcl
filler_placement $fill_cells
global_connect

# DETAILED ROUTE
detailed_route -output_drc $build/reports/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer -verbose 1

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check is kept as a record.
set antenna_nets [check_antennas -report_file $build/reports/5_route_antenna.rpt]
puts "route: $antenna_nets antenna violations"

puts [format "route: SLVT %.1f%% of cells" [slvt_share]]
puts [format "route: hold buffers %.2f%% of cell area" [hold_buffer_share]]

global_connect
check_placement

save_stage 5_route

# EXTRACTION
# For the ECO, after the database is written, since extraction drops the router's patches.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/5_route.spef
run_hook route_end
