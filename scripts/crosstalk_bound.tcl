# SESSION
# One corner and one coupling factor a session, in functional mode. The bound's session
# (factor 2 for setup at SS, 0 for hold at FF) compares itself with the nominal session of its
# corner (factor 1), which must have run first.
set corner $::env(CORNER)
set out $::env(OUT)
set bounds {ss {2 setup max} ff {0 hold min}}
if {![dict exists $bounds $corner]} {
    error "crosstalk: no bound at corner $corner"
}
lassign [dict get $bounds $corner] bound check delay
set factor [expr {[info exists ::env(COUPLING_FACTOR)] ? $::env(COUPLING_FACTOR) : 1}]
if {![string is double -strict $factor] || ($factor != 1 && $factor != $bound)} {
    error "crosstalk: COUPLING_FACTOR $factor is neither 1 nor the $corner bound $bound"
}
set nominal [expr {$factor == 1}]
set session [expr {$nominal ? "nominal" : "bound"}]
set_thread_count $::env(THREADS)
file mkdir $out

source scripts/flat_design.tcl
set inputs {}
foreach name {TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF} {
    if {![file readable [flat_setting $name ""]]} {
        error "crosstalk: $name [flat_setting $name (unset)] can't be read"
    }
    lappend inputs $::env($name)
}

# RESULT FILES
# A session's figures as Tcl lists, one a line. The bound reads its own back the same way as
# the nominal session's.
proc read_results {path} {
    if {![file readable $path]} {
        error "crosstalk: $path can't be read"
    }
    set file [open $path]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    set shapes {inputs 5 worst 3 path 4 tap 3 slice 4}
    set results {}
    set number 0
    foreach line $lines {
        incr number
        if {![string is list $line] || ![dict exists $shapes [lindex $line 0]]
                || [llength $line] < [dict get $shapes [lindex $line 0]]} {
            error "crosstalk: $path line $number can't be parsed: $line"
        }
        set rest [lrange $line 1 end]
        switch -- [lindex $line 0] {
            inputs - worst { dict set results [lindex $line 0] $rest }
            path { dict set results path [lindex $rest 2] $rest }
            default { dict set results [lindex $line 0] [lindex $rest 0] [lrange $rest 1 end] }
        }
    }
    foreach key {inputs worst tap slice} {
        if {![dict exists $results $key]} {
            error "crosstalk: $path has no $key line"
        }
    }
    return $results
}

# COUPLING IN THE PARASITICS
# Each net's coupling and total capacitance in fF, by its name without escapes, read from the
# SPEF itself. Parasitics without any coupling capacitor leave nothing to bound.
proc spef_coupling {path} {
    set file [open $path]
    set section ""
    set scale ""
    set capacitors 0
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        if {[string index $line 0] ne "*"} {
            if {$section ne "cap"} continue
            set count [scan $line {%d %s %s %s %s} index first second third rest]
            if {$count == 4 && [string is double -strict $third]} {
                set coupling($net) [expr {$coupling($net) + $third * $scale}]
                incr capacitors
            } elseif {$count != 3 || ![string is double -strict $second]} {
                close $file
                error "crosstalk: $path line $number can't be parsed: $line"
            }
        } elseif {$section eq "map" && [scan $line {*%d %s %s} index name rest] == 2} {
            set names(*$index) $name
        } elseif {[string match {\*D_NET *} $line]} {
            lassign [split $line] -> net value
            if {[info exists names($net)]} {
                set net $names($net)
            }
            set net [string map {\\ ""} $net]
            set total($net) [expr {$value * $scale}]
            set coupling($net) 0.0
            set section net
        } elseif {[regexp {^\*C_UNIT\s+(\S+)\s+(PF|FF)\s*$} $line -> value unit]} {
            set scale [expr {$value * ($unit eq "PF" ? 1000.0 : 1.0)}]
        } else {
            switch -- [string trim $line] {
                *NAME_MAP { set section map }
                *CAP { set section cap }
                default { set section "" }
            }
        }
    }
    close $file
    if {$scale eq ""} {
        error "crosstalk: $path gives no capacitance unit"
    }
    if {!$capacitors} {
        error "crosstalk: $path holds no coupling capacitance, so the bound can't be applied"
    }
    set nets {}
    foreach net [array names total] {
        dict set nets $net [list $coupling($net) $total($net)]
    }
    return $nets
}
if {!$nominal} {
    set coupling [dict create top [spef_coupling $::env(TOP_SPEF)] slice [spef_coupling $::env(SLICE_SPEF)]]
    set before [read_results $out/crosstalk_${corner}_nominal.txt]
    if {[dict get $before inputs] ne $inputs} {
        error "crosstalk: the nominal session at $corner timed other netlists or parasitics"
    }
}

read_flat_design crosstalk func $corner $out

# WORST SLACK AND FAILING PATHS
# Under the bound, each failing path gets the coupling share of its three nets with the most
# coupling, and the share of the worst of them.
proc net_coupling {name} {
    set name [string map {\\ ""} $name]
    set level top
    if {[regexp {^(u_slice[0-3])/(.*)$} $name -> slice local]} {
        set level slice
        set name $local
    }
    if {![dict exists $::coupling $level $name]} {
        error "crosstalk: net $name of the path is not in the $level parasitics"
    }
    dict get $::coupling $level $name
}
proc share {couplings totals} {
    set total [tcl::mathop::+ {*}$totals]
    format %.3f [expr {$total > 0 ? [tcl::mathop::+ {*}$couplings] / $total : 0}]
}
set results [list [list inputs {*}$inputs]]
lappend results [list worst $check [format %.1f [worst_slack -$delay]]]
foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max 0 -sort_by_slack] {
    set points [get_property $path points]
    set line [list path [format %.1f [get_property $path slack]] [get_full_name [[lindex $points 0] pin]] \
        [get_full_name [[lindex $points end] pin]]]
    if {!$nominal} {
        set nets {}
        foreach point $points {
            foreach net [get_nets -quiet -of_objects [$point pin]] {
                dict set nets [get_full_name $net] 1
            }
        }
        set ranked [lsort -real -decreasing -index 1 [lmap net [dict keys $nets] {list $net {*}[net_coupling $net]}]]
        set worst [lrange $ranked 0 2]
        lassign [lindex $ranked 0] first first_coupling first_total
        lappend line [share [lmap entry $worst {lindex $entry 1}] [lmap entry $worst {lindex $entry 2}]] \
            $first [share $first_coupling $first_total]
    }
    lappend results $line
}

# CLOCK ARRIVALS
# Midway between early and late, at the H-tree taps as the clock report takes them, and for
# each slice at its clock root's output and as the mean over its registers.
proc arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
foreach name [concat $slices top] {
    set net [get_nets -quiet htree_tap_$name]
    set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
    if {![llength $loads]} {
        error "crosstalk: no H-tree tap htree_tap_$name, or it drives nothing"
    }
    lappend results [list tap $name [format %.2f [mean [lmap pin $loads {arrival $pin}]]]]
    if {$name eq "top"} continue
    set root [get_pins -of_objects [get_property [lindex $loads 0] instance] -filter "direction == output"]
    if {![string match $name/* [get_full_name $root]]} {
        error "crosstalk: tap $name drives [get_full_name [lindex $loads 0]], not a clock root inside $name"
    }
    dict set roots $name [format %.2f [arrival $root]]
}
set registers {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins -edge_triggered] {
    if {![regexp {^(u_slice[0-3])/} [get_full_name $pin] -> slice]} continue
    if {[get_property [get_property $pin instance] is_macro]} continue
    dict lappend registers $slice [arrival $pin]
}
foreach slice $slices {
    if {![dict exists $registers $slice]} {
        error "crosstalk: core_clk reaches no register of $slice"
    }
    lappend results [list slice $slice [format %.2f [mean [dict get $registers $slice]]] [dict get $roots $slice]]
}

set file [open $out/crosstalk_${corner}_$session.txt w]
puts $file [join $results \n]
close $file

set after [read_results $out/crosstalk_${corner}_$session.txt]
if {$nominal} {
    puts [format "crosstalk %s nominal: worst %s %s ps, %d failing paths" $corner $check \
        [lindex [dict get $after worst] 1] [expr {[dict exists $after path] ? [dict size [dict get $after path]] : 0}]]
    exit
}

# COMPARISON
# A bound that moves no figure at all was not applied.
if {[dict get $before worst] eq [dict get $after worst] && [dict get $before tap] eq [dict get $after tap]} {
    error "crosstalk: COUPLING_FACTOR $factor changed neither the worst slack nor a tap, so it was not applied"
}

set report [open $out/crosstalk_$corner.rpt w]
proc result {line {printed 1}} {
    puts $::report $line
    if {$printed} {
        puts "crosstalk $::corner: $line"
    }
}
set bounded "with coupling x$factor"
set worst_before [lindex [dict get $before worst] 1]
set worst_after [lindex [dict get $after worst] 1]
result [format "worst %s %.1f ps nominal, %.1f ps %s (%+.1f ps)" $check $worst_before $worst_after $bounded \
    [expr {$worst_after - $worst_before}]]

set paths_before [expr {[dict exists $before path] ? [dict get $before path] : {}}]
set paths_after [expr {[dict exists $after path] ? [dict get $after path] : {}}]
set new 0
dict for {end path} $paths_after {
    if {![dict exists $paths_before $end]} {
        incr new
    }
}
result [format "failing %s paths: %d nominal, %d %s, %d of them new" $check [dict size $paths_before] \
    [dict size $paths_after] $bounded $new]
set count 0
dict for {end path} $paths_after {
    lassign $path slack start -> share net net_share
    set was [expr {[dict exists $paths_before $end] ? [format "nominal %.1f ps" [lindex [dict get $paths_before $end] 0]] : "met nominally"}]
    result [format "path %.1f ps (%s) to %s from %s, coupling %.0f%% on its 3 worst nets, %.0f%% on %s" \
        $slack $was $end $start [expr {100 * $share}] [expr {100 * $net_share}] $net] [expr {[incr count] <= 10}]
}

set tap_limit 3.0
set moved {}
dict for {name arrival} [dict get $after tap] {
    set shift [expr {$arrival - [dict get $before tap $name]}]
    result [format "tap %-8s %7.1f ps nominal, %7.1f ps %s (%+.1f ps)" $name [dict get $before tap $name] $arrival $bounded $shift]
    if {abs($shift) > $tap_limit} {
        lappend moved $name
        result [format "tap moved: %s by %+.1f ps, more than %.0f ps" $name $shift $tap_limit]
    }
}
foreach results [list $before $after] {
    set arrivals [dict values [dict get $results tap]]
    lappend spreads [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}
result [format "tap spread %.1f ps nominal, %.1f ps %s" {*}$spreads $bounded]

dict for {slice figures} [dict get $after slice] {
    lassign [dict get $before slice $slice] registers_before root_before
    lassign $figures registers_after root_after
    result [format "slice %s registers %.1f ps nominal, %.1f ps (%+.1f ps), root output %.1f ps, %.1f ps (%+.1f ps), tree below the root %+.1f ps" \
        $slice $registers_before $registers_after [expr {$registers_after - $registers_before}] \
        $root_before $root_after [expr {$root_after - $root_before}] \
        [expr {($registers_after - $root_after) - ($registers_before - $root_before)}]]
}

result [format "%d failing %s paths %s, %d taps moved more than %.0f ps" [dict size $paths_after] $check $bounded \
    [llength $moved] $tap_limit]
close $report
