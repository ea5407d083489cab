set build $::env(ECO_OUT)
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# ROUTE OF THE CHANGED NETS
# Every other net of this copy is special wiring, which both routers keep as it is.
read_def $build/eco_held.def
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -congestion_report_file $build/reports/eco_congestion.rpt -verbose
detailed_route -output_drc $build/reports/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set antenna_nets [check_antennas -report_file $build/reports/eco_antenna.rpt]
puts "eco route: $antenna_nets antenna violations"
write_def $build/eco_routed.def
