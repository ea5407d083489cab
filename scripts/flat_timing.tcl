# SESSION
# One mode and one corner a session, as sign-off times them: with several corners loaded,
# the clock arrivals of one corner leak into the others.
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set_thread_count $::env(THREADS)
file mkdir $out

source scripts/flat_design.tcl
read_flat_design flat $mode $corner $out

# SLICE BUDGETS
set budget_mode $mode
source flow/common/slice_budgets.tcl

# SLICE PORTS
# Each port's cells inside the slice, read from the slice's netlist: the loads of an input
# port's net, the driver of an output port's net.
proc port_cells {netlist} {
    set file [open $netlist]
    set text [read $file]
    close $file
    set module [string range $text [string first "module rob_slice" $text] end]
    set ports {}
    foreach {-> direction name} [regexp -all -inline {(input|output)\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;} $module] {
        dict set ports $name $direction
    }
    set found {}
    foreach statement [split $module ";"] {
        if {![regexp {^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement -> cell inst connections]} continue
        if {$cell in {module input output wire assign}} continue
        set inst [string trimleft $inst \\]
        foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $connections] {
            regsub {\[\d+\]$} $net {} base
            if {[dict exists $ports $base]} {
                dict lappend found $net "$inst/$pin"
            }
        }
    }
    return [list $ports $found]
}
lassign [port_cells $::env(SLICE_NETLIST)] slice_ports slice_port_cells

proc flat_pin {slice name} {
    get_pins [string map {[ \\[ ] \\]} "$slice/$name"]
}

# Mean clock arrival at the slice's registers, midway between early and late.
proc slice_mean {slice} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock [all_clocks] -clock_pins -edge_triggered] {
        set name [get_full_name $pin]
        if {![string match $slice/* $name] || [get_property [get_property $pin instance] is_macro]} continue
        set total [expr {$total + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
        incr count
    }
    return [expr {$total / max($count, 1)}]
}

# BOUNDARY
# For every slice and port bus, the outside share measured from the slice's mean clock
# arrival against the slice's budget, and the worst flat slack through the port.
set period [get_property [get_clocks core_clk] period]
set setup_uncertainty [dict get $uncertainty setup]
set hold_uncertainty [dict get $uncertainty hold]
set judge_setup [expr {$corner eq "ss"}]
proc shown {value judged} {
    expr {$judged ? [format %.1f $value] : "-"}
}
set report [open $out/flat_${mode}_$corner.rpt w]
set failures 0
set rows 0
foreach slice $slices {
    set mean [slice_mean $slice]
    puts $report [format "%s %s %s: mean clock arrival %.1f ps" $mode $corner $slice $mean]
    set buses {}
    dict for {net cells} $slice_port_cells {
        regsub {\[\d+\]$} $net {} port
        if {$port eq "core_clk" || $port in $constant_ports} continue
        set direction [expr {[dict get $slice_ports $port] eq "input" ? "in" : "out"}]
        set worst_max -1e9
        set worst_min 1e9
        set setup_slack 1e9
        set hold_slack 1e9
        foreach cell $cells {
            set pin [flat_pin $slice $cell]
            if {[get_property $pin direction] ne [expr {$direction eq "in" ? "input" : "output"}]} continue
            if {$direction eq "in"} {
                set outside_max [expr {[get_property $pin arrival_max] - $mean}]
                set outside_min [expr {[get_property $pin arrival_min] - $mean}]
            } else {
                set outside_max [expr {$period + $mean - $setup_uncertainty - [get_property $pin required_max]}]
                set outside_min [expr {$mean + $hold_uncertainty - [get_property $pin required_min]}]
            }
            set worst_max [expr {max($worst_max, $outside_max)}]
            set worst_min [expr {min($worst_min, $outside_min)}]
            set setup_slack [expr {min($setup_slack, [get_property $pin slack_max])}]
            set hold_slack [expr {min($hold_slack, [get_property $pin slack_min])}]
        }
        if {$worst_min == 1e9} continue
        dict update buses "$direction $port" entry {
            if {![info exists entry]} {
                set entry [list 0 -1e9 1e9 1e9 1e9]
            }
            lassign $entry bits bus_max bus_min bus_setup bus_hold
            set entry [list [incr bits] [expr {max($bus_max, $worst_max)}] [expr {min($bus_min, $worst_min)}] \
                [expr {min($bus_setup, $setup_slack)}] [expr {min($bus_hold, $hold_slack)}]]
        }
    }
    dict for {key entry} $buses {
        lassign $key direction port
        lassign $entry bits outside_max outside_min setup_slack hold_slack
        set budget_max [budget $port\[0\] $direction max]
        set budget_min [budget $port\[0\] $direction min]
        if {$budget_max eq ""} {
            set budget_max [budget $port $direction max]
            set budget_min [budget $port $direction min]
        }
        if {$budget_max eq "" || $budget_min eq ""} {
            error "flat: no budget for $direction port $port in constraints/rob_slice.$mode.sdc"
        }
        # Ports whose setup checks the slice's constraints remove in this mode have no
        # setup budget, only their hold.
        set setup_budget [expr {[setup_checked $port\[0\]] && [setup_checked $port]}]
        set judged [expr {$judge_setup && $setup_budget}]
        set missed {}
        if {$judged && $outside_max > $budget_max} { lappend missed "outside max" }
        if {$outside_min < $budget_min} { lappend missed "outside min" }
        if {$judged && $setup_slack < 0} { lappend missed "setup" }
        if {$hold_slack < 0} { lappend missed "hold" }
        set line [format "%-5s %-3s %-8s %-3s %-16s %4d bits  outside max %7s / %6s  min %6.1f / %5.1f  setup %7s  hold %6.1f  %s" \
            $mode $corner $slice $direction $port $bits [shown $outside_max $judged] \
            [expr {$setup_budget ? [format %.1f $budget_max] : "none"}] $outside_min $budget_min \
            [shown $setup_slack $judged] $hold_slack [expr {[llength $missed] ? "MISS [join $missed {, }]" : "ok"}]]
        puts $report $line
        incr rows
        if {[llength $missed]} {
            incr failures
            puts "flat: $line"
        }
    }
}

# WHOLE DESIGN
set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap} > $out/flat_${mode}_${corner}_hold.txt
if {$judge_setup} {
    report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap} > $out/flat_${mode}_${corner}_setup.txt
}
set summary [format "flat %s %s: %d boundary rows, %d missed; setup WNS %s ps, hold WNS %.1f ps" \
    $mode $corner $rows $failures [shown $setup $judge_setup] $hold]
puts $report $summary
close $report
puts $summary
if {$failures || $hold < 0 || ($judge_setup && $setup < 0)} {
    exit 1
}
