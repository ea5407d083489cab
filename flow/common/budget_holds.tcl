# SLICE INPUT BUDGETS IN THE TOP'S REPAIR
# The slices' views let a boundary input arrive as late as the slice's own registers allow,
# which can lie well past the outside share that the slice's constraints budget. An input
# that comes within the margin of its budget gets a maximum delay, in the calling session
# alone, that moves its required time to the budget, so that the repair that follows meets
# it. Budgets count from the mean clock arrival at the slice's registers, which the slice's
# views give as a latency from its clock pin. Needs budget_mode, and
# flow/common/slice_budgets.tcl sourced after it.
proc hold_slice_budgets {margin_ps} {
    set file [open build/rob_slice/views/rob_slice_clock_ss.txt]
    set latency [string trim [read $file]]
    close $file
    if {![string is double -strict $latency]} {
        error "budgets: no latency in build/rob_slice/views/rob_slice_clock_ss.txt"
    }
    set period [get_property [get_clocks core_clk] period]
    set held 0
    foreach slice [insts_of_master rob_slice] {
        set mean [expr {[get_property [get_pins [$slice getName]/core_clk] arrival_max_rise] + $latency}]
        foreach term [$slice getITerms] {
            if {![$term isInputSignal]} continue
            set port [[$term getMTerm] getName]
            regsub {\[\d+\]$} $port {} bus
            if {$bus eq "core_clk" || $bus in $::constant_ports || ![setup_checked $port]} continue
            set limit [budget $port in max]
            if {$limit eq ""} {
                error "budgets: no budget for slice input $port"
            }
            set pin [get_pins [string map {[ \\[ ] \\]} "[$slice getName]/$port"]]
            set arrival [get_property $pin arrival_max]
            set target [expr {$mean + $limit - $margin_ps}]
            if {![finite $arrival] || $arrival <= $target} continue
            set required [expr {$arrival + [get_property $pin slack_max]}]
            set_max_delay [expr {$period - ($required - $target)}] -to $pin
            incr held
        }
    }
    return $held
}
