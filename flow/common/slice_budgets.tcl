# The port delays and uncertainties of the slice's own constraints for budget_mode, read
# by running them with every other command left out.
interp create budgets
budgets eval {
    set found {}
    set uncertainty {setup 0 hold 0}
    proc get_ports {patterns} { return $patterns }
    # Unbraced bus patterns such as scan_in[*] reach the commands with their brackets.
    proc * {} { return {[*]} }
    proc at_mean_arrival {clock} { return [list -clock $clock] }
    proc record {direction args} {
        global found
        set ports [lindex $args end]
        set side [expr {"-max" in $args ? "max" : "min"}]
        set value [lindex $args [expr {[lsearch $args -$side] + 1}]]
        foreach port $ports {
            lappend found [list $direction $side $port $value]
        }
    }
    set constant {}
    proc set_case_analysis {value ports} {
        global constant
        lappend constant {*}$ports
    }
    set setup_free {}
    proc set_false_path {args} {
        global setup_free
        if {"-setup" ni $args} return
        foreach side {-from -to} {
            set at [lsearch $args $side]
            if {$at >= 0} {
                lappend setup_free {*}[lindex $args [expr {$at + 1}]]
            }
        }
    }
    proc set_input_delay {args} { record in {*}$args }
    proc set_output_delay {args} { record out {*}$args }
    proc set_clock_uncertainty {args} {
        global uncertainty
        foreach side {setup hold} {
            if {"-$side" in $args} {
                dict set uncertainty $side [lindex $args [expr {[lsearch $args -$side] + 1}]]
            }
        }
    }
    proc unknown {args} { return "" }
}
budgets eval [list source constraints/rob_slice.$budget_mode.sdc]
set budget_rows [budgets eval {set found}]
set constant_ports [budgets eval {set constant}]
set uncertainty [budgets eval {set uncertainty}]
set setup_free_ports [budgets eval {set setup_free}]

# The budget that the slice's constraints give a port: the last matching command wins.
proc budget {port direction side} {
    set value ""
    foreach row $::budget_rows {
        lassign $row row_direction row_side pattern row_value
        if {$row_direction eq $direction && $row_side eq $side && [string match [string map {[ \\[ ] \\]} $pattern] $port]} {
            set value $row_value
        }
    }
    return $value
}

# Ports whose setup checks the slice's constraints remove in budget_mode.
proc setup_checked {port} {
    foreach pattern $::setup_free_ports {
        if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} {
            return 0
        }
    }
    return 1
}
