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
proc extract_both_corners {name} {
    extract_parasitics -ext_model_file $::rules
    write_spef $::build/$name.spef
    read_spef -corner ss $::build/$name.spef
    read_spef -corner ff $::build/$name.spef
}
extract_both_corners 5_eco_before

# The port delays count from the register nearest the mean clock arrival, which the
# constraints pick when they are read. Read before the parasitics, they can pick one well
# off the extracted mean, and sign-off found input-port hold misses of up to 10 ps at FF
# that this session had not seen. They are read again on the extracted route.
read_constraints func

# SLICE PORT BUDGETS
# The slices' views let a boundary input arrive as late as the slice's own registers
# allow, which can lie well past the outside share that the slice's constraints budget.
# An input that comes within the margin of its budget gets a maximum delay, in this
# session alone, that moves its required time to the budget, so that the repair below
# meets it. Budgets count from the mean clock arrival at the slice's registers, which the
# slice's views give as a latency from its clock pin.
set budget_mode func
source flow/common/slice_budgets.tcl
set latency_file [open build/rob_slice/views/rob_slice_clock_ss.txt]
set slice_latency [string trim [read $latency_file]]
close $latency_file
set budget_margin_ps 15
set period [get_property [get_clocks core_clk] period]
set held 0
foreach slice [insts_of_master rob_slice] {
    set mean [expr {[get_property [get_pins [$slice getName]/core_clk] arrival_max_rise] + $slice_latency}]
    foreach term [$slice getITerms] {
        if {![$term isInputSignal]} continue
        set port [[$term getMTerm] getName]
        regsub {\[\d+\]$} $port {} bus
        if {$bus in {core_clk} || $bus in $constant_ports || ![setup_checked $port]} continue
        set limit [budget $port in max]
        if {$limit eq ""} {
            error "eco: no budget for slice input $port"
        }
        set pin [get_pins [string map {[ \\[ ] \\]} "[$slice getName]/$port"]]
        set arrival [get_property $pin arrival_max]
        set target [expr {$mean + $limit - $budget_margin_ps}]
        if {![finite $arrival] || $arrival <= $target} continue
        set required [expr {$arrival + [get_property $pin slack_max]}]
        set_max_delay [expr {$period - ($required - $target)}] -to $pin
        incr held
    }
}
puts "eco: $held slice inputs held to their budgets"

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
    if {[worst_slack -max] < 0} {
        allow_slvt
        repair_timing -setup -setup_margin $setup_margin_ps
        set_dont_use $::env(PNR_DONT_USE)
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
