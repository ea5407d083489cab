source flow/rob_slice/setup.tcl
read_stage 2_floorplan
read_constraints func
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
run_hook place_start

# FIRST PLACEMENT
# A quick wire-length placement gives the scan chains their order.
set density 0.72
global_placement -density $density -skip_io

# SCAN CHAINS
set scan_chains {core_clk {0 1 2 3}}
source flow/common/scan_stitch.tcl

# TIMING-DRIVEN PLACEMENT
global_placement -density $density -timing_driven

# REPAIR
# scan_en is held by case analysis in functional mode, so its tree is built on request.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -case_ports
run_hook place_repair

# LEGALIZATION
detailed_placement
improve_placement

# TIMING REPAIR
# LVT first. SLVT then goes only where LVT leaves a path short.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
allow_slvt
repair_timing -setup
detailed_placement
puts [format "placement: SLVT %.1f%% of cells" [slvt_share]]
check_placement
save_stage 3_place

# REPORTS
estimate_parasitics -placement
set stage_name 3_place
source flow/common/timing_report.tcl
run_hook place_end
