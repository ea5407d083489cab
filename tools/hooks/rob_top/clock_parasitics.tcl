# Four quick passes of detailed routing over the global routes, extracted with the faults
# of an unfinished route allowed; laypnr's own options. The clock nets' parasitics are
# kept in $clock_spef.
detailed_route -droute_end_iter 4 -quick -bottom_routing_layer M2 -top_routing_layer $top_routing_layer -verbose 0
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef -nets [get_nets $clock_nets] $clock_spef
