# SESSION
# One corner a session, in functional mode.
set corner $::env(CORNER)
set out $::env(OUT)
set_thread_count $::env(THREADS)
file mkdir $out

# LIMITS
set spread_limit_ps 10.0
set skew_limit_ps 100.0
set insertion_limit_ps 600.0

source scripts/flat_design.tcl
read_flat_design clock func $corner $out

# Clock arrival at a pin, midway between early and late.
proc arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

set report [open $out/clock_$corner.rpt w]
set failures {}
proc result {line} {
    puts $::report $line
    puts "clock $::corner: $line"
}

# H-TREE TAPS
# A tap's arrival is taken at the input of the first cell of the tree below it: the slice's
# own clock root, or the top's tap buffer.
set taps {}
foreach name {u_slice0 u_slice1 u_slice2 u_slice3 top} {
    set net [get_nets -quiet htree_tap_$name]
    if {$net eq ""} {
        error "clock: no H-tree tap net htree_tap_$name"
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {![llength $loads]} {
        error "clock: tap $name drives nothing"
    }
    set total 0.0
    foreach pin $loads {
        set total [expr {$total + [arrival $pin]}]
    }
    dict set taps $name [expr {$total / [llength $loads]}]
    result [format "tap %-8s %7.1f ps at %s" $name [dict get $taps $name] [get_full_name [lindex $loads 0]]]
}
set spread [expr {[tcl::mathfunc::max {*}[dict values $taps]] - [tcl::mathfunc::min {*}[dict values $taps]]}]
result [format "tap spread %.1f ps (limit %.0f)" $spread $spread_limit_ps]
if {$spread > $spread_limit_ps} {
    lappend failures "tap spread"
}

# SKEW AND INSERTION
# Every register and macro clock pin of each clock, in both levels; clock gates are left out.
foreach clock {core_clk cfg_clk} {
    set earliest ""
    set latest ""
    set insertion 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} continue
        set time [arrival $pin]
        if {$earliest eq "" || $time < [lindex $earliest 0]} {
            set earliest [list $time [get_full_name $pin]]
        }
        if {$latest eq "" || $time > [lindex $latest 0]} {
            set latest [list $time [get_full_name $pin]]
        }
        set insertion [expr {max($insertion, [get_property $pin arrival_max_rise])}]
        incr count
    }
    if {!$count} {
        error "clock: $clock reaches no register"
    }
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    result [format "%s: %d sinks, skew %.1f ps (limit %.0f) from %s to %s, insertion %.1f ps (limit %.0f)" \
        $clock $count $skew $skew_limit_ps [lindex $earliest 1] [lindex $latest 1] $insertion $insertion_limit_ps]
    if {$skew > $skew_limit_ps} {
        lappend failures "$clock skew"
    }
    if {$insertion > $insertion_limit_ps} {
        lappend failures "$clock insertion"
    }
}

close $report
if {[llength $failures]} {
    puts "clock $corner: FAIL [join $failures {, }]"
    exit 1
}
puts "clock $corner: pass"
