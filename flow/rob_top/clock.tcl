source flow/common/two_corners.tcl
source flow/rob_top/setup.tcl
source flow/common/clock_tools.tcl
read_stage 4_1_htree
read_constraints func
set_routing_layers -signal M2-$top_routing_layer -clock M5-$top_routing_layer
# Clock wires are estimated on M5, where the tree is routed, rather than at the platform's
# average of the lower layers, which is 2.5 times as resistive.
set_wire_rc -clock -layer M5

# HOLD DELAY ON THE SLICE BOUNDARY
# Both ends of every slice port are registered, and the two registers hang on different
# legs of the H-tree. Every bit between a slice and the top gets one hold buffer in the
# spine, next to the slice pin, so that the slice is the same wherever it stands. scan_en
# is held constant in both modes and gets none.
set hold_cell HB3xp67_ASAP7_75t_L
set hold_cells {}
set before [hold_repair_begin]
set die_middle [expr {[[[block] getDieArea] xMax] / 2}]
foreach slice [insts_of_master rob_slice] {
    set box [$slice getBBox]
    if {[$box xMax] <= $die_middle} {
        set hold_x [expr {[microns [$box xMax]] + 1.5}]
    } else {
        set hold_x [expr {[microns [$box xMin]] - 1.5}]
    }
    foreach pin [get_pins -of_objects [get_cells [$slice getName]]] {
        set port [get_property $pin lib_pin_name]
        if {$port in {core_clk scan_en VDD VSS}} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set iterm [$slice findITerm $port]
        set hold_y [microns [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]]
        set name hold_[$slice getName]_[string map {[ _ ] {}} $port]
        if {[get_property $pin direction] eq "input"} {
            set buffer [insert_buffer -buffer_cell $hold_cell -load_pins $pin -location [list $hold_x $hold_y] \
                -buffer_name $name -net_name ${name}_net]
        } else {
            set buffer [insert_buffer -buffer_cell $hold_cell -net $net -location [list $hold_x $hold_y] \
                -buffer_name $name -net_name ${name}_net]
        }
        lappend hold_cells [get_full_name $buffer]
    }
}
set_dont_touch $hold_cells
hold_repair_end $before boundary
record_cells $before "boundary hold cells"
puts "clock: [llength $hold_cells] hold buffers on the slice boundary"
detailed_placement

# CORE CLOCK BELOW THE TAP
source flow/rob_top/top_tree.tcl
detailed_placement
source flow/rob_top/scan_order.tcl

# SCAN ENABLE TREE
# The clones of the clock gates take their SE from the nets of their originals.
source flow/rob_top/scan_enable.tcl
free_scan_enable
estimate_parasitics -placement
repair_design
hold_scan_enable clock
detailed_placement

# CFG_CLK TREE
# cfg_clk gets an ordinary tree from its port. Gated branches get trees only when they are
# named, so every clock gate's output is followed.
proc clock_nets {net} {
    set nets [list [$net getName]]
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[[$pin getMTerm] getName] eq "CLK" && [string match ICG* [[$inst getMaster] getName]]} {
            lappend nets {*}[clock_nets [[$inst findITerm GCLK] getNet]]
        }
    }
    return $nets
}
set config_nets [clock_nets [[[block] findBTerm cfg_clk] getNet]]
set tree_cells {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
if {[llength $config_nets] > 1} {
    clock_tree_synthesis -clk_nets [lrange $config_nets 1 end] {*}$::cts_skew_options(20) \
        -buf_list $tree_cells -sink_clustering_size 48 -max_slew 60
}
clock_tree_synthesis -clk_nets [list [lindex $config_nets 0]] {*}$::cts_skew_options(20) \
    -buf_list $tree_cells -max_slew 60

# Port budgets count from the mean arrival at the registers, which exists only now.
set clock_tree_built 1
read_constraints func
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SETUP REPAIR
# Hold waits for the global route. Before it, the legs into the slices are estimated round
# the slices' outlines rather than along the reserved tracks, which puts the slices' clocks
# some 140 ps late and asks for thousands of false hold buffers.
repair_timing -setup -skip_last_gasp {*}$::setup_only_options
detailed_placement
check_placement
puts [format "clock: SLVT %.1f%% of cells" [slvt_share]]
save_stage 4_cts

# REPORTS
estimate_parasitics -placement
set stage_name 4_cts
source flow/common/timing_report.tcl
report_clock_skew > $build/reports/4_cts_skew.txt
