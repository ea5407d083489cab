# TAP ESTIMATE
# The arrivals that the route stage saw at the five H-tree taps, against the extracted
# layout's at the same pins: late at SS and early at FF, derates included.
foreach name {TAP_REPORT TOP_DB TOP_SPEF TAP_LIMIT} {
    if {![info exists ::env($name)]} {
        puts "TAPS FAIL: $name is not set"
        exit 1
    }
}
foreach file [list $::env(TAP_REPORT) $::env(TOP_DB) $::env(TOP_SPEF)] {
    if {![file exists $file]} {
        puts "TAPS FAIL: no file $file"
        exit 1
    }
}
source flow/common/two_corners.tcl
source flow/rob_top/setup.tcl
read_db $::env(TOP_DB)
set clock_tree_built 1
read_constraints func
read_spef -corner ss $::env(TOP_SPEF)
read_spef -corner ff $::env(TOP_SPEF)

set file [open $::env(TAP_REPORT)]
set rows [split [string trim [read $file]] \n]
close $file
if {[llength $rows] != 5} {
    puts "TAPS FAIL: [llength $rows] taps in $::env(TAP_REPORT), not 5"
    exit 1
}
set worst 0.0
set failed 0
puts [format "%-22s %9s %9s %6s %9s %9s %6s" tap "route SS" "extr. SS" diff "route FF" "extr. FF" diff]
foreach row $rows {
    if {[llength $row] != 3 || ![string is double -strict [lindex $row 1]] || ![string is double -strict [lindex $row 2]]} {
        puts "TAPS FAIL: unreadable line '$row' in $::env(TAP_REPORT)"
        exit 1
    }
    lassign $row name route_late route_early
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        puts "TAPS FAIL: no pin $name in $::env(TOP_DB)"
        exit 1
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set late_diff [expr {$route_late - $late}]
    set early_diff [expr {$route_early - $early}]
    puts [format "%-22s %9.1f %9.1f %+6.1f %9.1f %9.1f %+6.1f" $name $route_late $late $late_diff $route_early $early $early_diff]
    foreach diff [list $late_diff $early_diff] {
        set worst [expr {max($worst, abs($diff))}]
        if {abs($diff) > $::env(TAP_LIMIT)} {
            incr failed
        }
    }
}
set result [format "rob_top: route-stage tap arrivals within %.1f ps of the extracted ones at worst, limit %s ps, %d misses" \
    $worst $::env(TAP_LIMIT) $failed]
if {$failed} {
    puts "TAPS FAIL $result"
    exit 1
}
puts "TAPS PASS $result"
