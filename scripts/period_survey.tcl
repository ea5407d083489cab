# PERIOD SURVEY
# The failing setup endpoints of the flat design at one corner, in functional mode, each
# with its worst path, grouped by level, unit and cause. It measures; it does not judge.
# A path's cause is the first of these that holds:
# - slice boundary: it starts and ends at different levels (the top, or one slice) or at a
#   port of the top;
# - SRAM access: it starts or ends at an SRAM or table macro;
# - clock: its capture clock comes more than 30 ps before its launch clock (clock arrivals
#   midway between early and late);
# - wire: more than 40% of its data delay lies in nets;
# - logic depth: the rest.
# Writes OUT/survey_CORNER.txt (the table) and OUT/survey_CORNER_paths.txt (each group's
# worst path in full).
set corner $::env(CORNER)
set out $::env(OUT)
set_thread_count $::env(THREADS)
file mkdir $out
source scripts/flat_design.tcl
read_flat_design survey func $corner $out

set slices {u_slice0 u_slice1 u_slice2 u_slice3}
proc level_of {name} {
    foreach slice $::slices {
        if {[string match $slice/* $name]} { return $slice }
    }
    if {[string first / $name] < 0} { return port }
    return top
}
# A unit is the first module instance below the level; repair and clock cells without one
# count to the level.
proc unit_of {name} {
    set parts [split $name /]
    if {[lindex $parts 0] in $::slices} { set parts [lrange $parts 1 end] }
    if {[llength $parts] > 1 && [string match u_* [lindex $parts 0]]} {
        return [lindex $parts 0]
    }
    return "(level)"
}
proc is_macro_pin {pin} {
    if {[get_property $pin is_port]} {
        return 0
    }
    string match fake* [get_property [get_property $pin instance] ref_name]
}

# Clock arrival at the clock pin of the register or macro that owns pin, midway between
# early and late, so that the derates do not count as skew; empty at a port.
proc clock_arrival {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    set name [get_full_name [get_property $pin instance]]
    foreach clock_pin {CLK clk} {
        set found [get_pins -quiet [string map {[ \\[ ] \\]} "$name/$clock_pin"]]
        if {[llength $found]} {
            return [expr {([get_property $found arrival_min_rise] + [get_property $found arrival_max_rise]) / 2}]
        }
    }
    return ""
}

# Path points are read by their own methods (pin, arrival in seconds): get_property loses
# them once a query has returned about a thousand paths.
set groups {}
set total 0
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set points [get_property $end points]
    set start_pin [[lindex $points 0] pin]
    set end_pin [[lindex $points end] pin]
    set start [get_full_name $start_pin]
    set endpoint [get_full_name $end_pin]
    set slack [get_property $end slack]
    set cells 0
    set net_delay 0.0
    set previous ""
    foreach point $points {
        set pin [$point pin]
        set arrival [expr {[$point arrival] * 1e12}]
        if {$previous ne ""} {
            lassign $previous previous_pin previous_arrival
            set step [expr {$arrival - $previous_arrival}]
            if {[get_property $pin direction] eq "input"} {
                set net_delay [expr {$net_delay + $step}]
            } else {
                incr cells
            }
        }
        set previous [list $pin $arrival]
    }
    set data_delay [expr {([[lindex $points end] arrival] - [[lindex $points 0] arrival]) * 1e12}]
    set wire_share [expr {$data_delay > 0 ? $net_delay / $data_delay : 0}]
    set launch [clock_arrival $start_pin]
    set capture [clock_arrival $end_pin]
    set skew [expr {$launch eq "" || $capture eq "" ? 0.0 : $launch - $capture}]
    set start_level [level_of $start]
    set end_level [level_of $endpoint]
    if {$start_level ne $end_level || $start_level eq "port" } {
        set cause "slice boundary"
    } elseif {[is_macro_pin $start_pin] || [is_macro_pin $end_pin]} {
        set cause "SRAM access"
    } elseif {$skew > 30} {
        set cause clock
    } elseif {$wire_share > 0.40} {
        set cause wire
    } else {
        set cause "logic depth"
    }
    set level [expr {$end_level eq "port" ? "top" : $end_level}]
    set unit [unit_of [expr {$end_level eq "port" ? $start : $endpoint}]]
    if {[string match u_slice* $level]} { set level slice }
    set key [list $level $unit $cause]
    incr total
    if {![dict exists $groups $key]} {
        dict set groups $key [list 0 $slack $start $endpoint $cells $wire_share $skew]
    }
    lassign [dict get $groups $key] count worst
    set entry [dict get $groups $key]
    lset entry 0 [incr count]
    dict set groups $key $entry
}

set table [open $out/survey_$corner.txt w]
set paths $out/survey_${corner}_paths.txt
close [open $paths w]
puts $table [format "func %s at %s ps: %d failing setup endpoints" $corner \
    [expr {round([get_property [get_clocks core_clk] period])}] $total]
puts $table [format "%-6s %-20s %-15s %6s %8s %6s %6s %7s  %s" level unit cause count worst cells wire% skew "worst path"]
foreach key [lsort -command {apply {{a b} {expr {[lindex $a 0] ne [lindex $b 0] ? [string compare [lindex $a 0] [lindex $b 0]] : 0}}}} [dict keys $groups]] {
    lassign $key level unit cause
    lassign [dict get $groups $key] count worst start endpoint cells wire_share skew
    puts $table [format "%-6s %-20s %-15s %6d %8.1f %6d %6.0f %7.1f  %s -> %s" $level $unit $cause $count $worst \
        $cells [expr {100 * $wire_share}] $skew $start $endpoint]
    set start_arg [expr {[string first / $start] < 0 ? [get_ports $start] : [get_pins [string map {[ \\[ ] \\]} $start]]}]
    set end_arg [expr {[string first / $endpoint] < 0 ? [get_ports $endpoint] : [get_pins [string map {[ \\[ ] \\]} $endpoint]]}]
    set file [open $paths a]
    puts $file "== $level $unit $cause: $count endpoints"
    close $file
    report_checks -path_delay max -through $start_arg -to $end_arg -fields {slew cap fanout} >> $paths
}
close $table
puts "survey func $corner: $total failing setup endpoints in [dict size $groups] groups"
