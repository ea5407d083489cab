set level rob_slice
source flow/common/setup.tcl
source flow/common/cell_record.tcl

# The slice routes on M1 to M6. M7 and up belong to the top.
set top_routing_layer M6
set clock_port core_clk
