set level rob_top
source flow/common/setup.tcl
source flow/common/cell_record.tcl

# The top routes on M1 to M7. M8 and M9 carry power only.
set top_routing_layer M7
set clock_port core_clk
