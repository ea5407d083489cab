source flow/rob_top/setup.tcl
read_stage 2_floorplan
read_constraints func
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
run_hook place_start

# FIRST PLACEMENT
# A quick wire-length placement gives the scan chains their order.
set density 0.72
global_placement -density $density -skip_io

# SCAN CHAINS
set scan_chains {core_clk {16 17 18} cfg_clk {19}}
source flow/common/scan_stitch.tcl

# TIMING-DRIVEN PLACEMENT
global_placement -density $density -timing_driven

# REPAIR
source flow/rob_top/scan_enable.tcl
free_scan_enable
estimate_parasitics -placement
buffer_ports -inputs -outputs

# The reset pins' buffers stay as they are. A setup repair once put a buffer of its own in
# place of the core_rst_n buffer, and a later repair removed that one, so that the pin
# drove reset flip-flops with no buffer between.
foreach name {core_rst_n cfg_rst_n} {
    foreach term [[[[block] findBTerm $name] getNet] getITerms] {
        set_dont_touch [[$term getInst] getName]
    }
}

# PORT BUFFERS
# The west and east pins sit on M6 tracks over the slices, where no cell can stand. Left
# to legalization, their buffers crowd the ends of the channel between the slice rows.
# Each one moves to the spine's edge on its pin's track instead, so that its wire runs
# straight along that track to the pin.
set die_middle [[[block] getDieArea] xCenter]
set spine_west 0
set spine_east [[[block] getDieArea] xMax]
foreach slice [insts_of_master rob_slice] {
    set box [$slice getBBox]
    if {[$box xMax] < $die_middle} {
        set spine_west [expr {max($spine_west, [$box xMax])}]
    } else {
        set spine_east [expr {min($spine_east, [$box xMin])}]
    }
}
set edge_margin [dbu 1.0]
set moved 0
foreach port [[block] getBTerms] {
    set pin [lindex [$port getBPins] 0]
    if {$pin eq "" || [$port getSigType] ne "SIGNAL"} continue
    set pin_x [[$pin getBBox] xCenter]
    set pin_y [[$pin getBBox] yCenter]
    if {$pin_x > $spine_west && $pin_x < $spine_east} continue
    foreach term [[$port getNet] getITerms] {
        set buffer [$term getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} continue
        set x [expr {$pin_x < $spine_west ? $spine_west + $edge_margin : $spine_east - $edge_margin - [[$buffer getMaster] getWidth]}]
        $buffer setLocation $x $pin_y
        incr moved
    }
}
puts "placement: $moved port buffers moved to the spine's edges"
repair_design
hold_scan_enable placement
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
