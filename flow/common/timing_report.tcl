# SUMMARY
set reports $build/reports
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
set summary [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $level [file rootname [file tail $stage_name]] [expr {min($wns, 0)}] $tns $hold]
puts $summary

proc unit_of {name} {
    set parts [split $name /]
    return [expr {[llength $parts] > 2 ? [lindex $parts 0] : "(top)"}]
}

# PATHS BY UNIT
# The worst path between each pair of units, so that misses can be traced to the RTL.
set ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
set groups {}
foreach end $ends {
    set from [unit_of [get_full_name [get_property $end startpoint]]]
    set to [unit_of [get_full_name [get_property $end endpoint]]]
    set slack [get_property $end slack]
    dict update groups "$from -> $to" entry {
        if {![info exists entry]} {
            set entry [list 0 $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
        lset entry 0 [expr {[lindex $entry 0] + 1}]
    }
}

set out [open $reports/${stage_name}_paths_by_unit.txt w]
puts $out $summary
puts $out ""
puts $out [format "%-50s %6s %9s  %s" "from unit -> to unit" "ends" "worst ps" "worst path"]
set ranked [lmap key [dict keys $groups] {list [lindex [dict get $groups $key] 1] $key}]
foreach pair [lsort -real -index 0 $ranked] {
    set key [lindex $pair 1]
    lassign [dict get $groups $key] count slack start finish
    puts $out [format "%-50s %6d %9.1f  %s -> %s" $key $count $slack $start $finish]
}
close $out

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins fanout} > $reports/${stage_name}_setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/${stage_name}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage_name}_electrical.txt
report_design_area > $reports/${stage_name}_area.txt
