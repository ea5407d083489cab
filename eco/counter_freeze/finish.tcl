source flow/common/two_corners.tcl
source flow/rob_top/setup.tcl
source flow/common/clock_tools.tcl
set build $::env(ECO_OUT)
read_db $build/eco_edits.odb
set clock_tree_built 1
read_constraints func
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# WIRES OF THE CHANGED NETS
# Taken from the routed copy, path by path, into the database that holds the edits.
set names [split [string trim [read [open $build/reports/nets_routed.txt]]] \n]
set routes {}
set source [open $build/eco_routed.def]
set in_nets 0
while {[gets $source line] >= 0} {
    if {[string match "NETS *" $line]} {
        set in_nets 1
        continue
    }
    if {!$in_nets} continue
    if {[string match "END NETS*" $line]} break
    if {[regexp {^\s*- (\S+)} $line -> name]} {
        set current [string map {\\ {}} $name]
        dict set routes $current ""
    }
    dict append routes $current " $line"
}
close $source

proc encode_wire {net text} {
    set tech [[ord::get_db] getTech]
    set rule NULL
    if {[regexp {\+ NONDEFAULTRULE (\S+)} $text -> rule_name]} {
        set rule [[block] findNonDefaultRule $rule_name]
    }
    if {![regexp {\+ ROUTED (.*?)(\+ (USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE)\M|;\s*$)} $text -> routing]} {
        error "eco: no routing for [$net getName]"
    }
    set words [string map {( " ( " ) " ) "} $routing]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set x 0
    set y 0
    set layer ""
    set taper 0
    set start 1
    for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        if {$start || $word eq "NEW"} {
            if {$word eq "NEW"} {
                incr i
            }
            set layer [$tech findLayer [lindex $words $i]]
            set taper [expr {[lindex $words [expr {$i + 1}]] eq "TAPER"}]
            if {$taper} {
                incr i
            }
            if {$rule ne "NULL" && !$taper} {
                $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
            } else {
                $encoder newPath $layer ROUTED
            }
            set start 0
        } elseif {$word eq "("} {
            set px [lindex $words [expr {$i + 1}]]
            set py [lindex $words [expr {$i + 2}]]
            if {[lindex $words [expr {$i + 3}]] ne ")"} {
                error "eco: unread point in [$net getName]"
            }
            if {$px ne "*"} { set x $px }
            if {$py ne "*"} { set y $py }
            $encoder addPoint $x $y
            incr i 3
        } elseif {$word eq "RECT"} {
            lassign [lrange $words [expr {$i + 2}] [expr {$i + 5}]] left bottom right top
            $encoder addRect $left $bottom $right $top
            incr i 6
        } else {
            set via [[block] findVia $word]
            if {$via ne "NULL"} {
                $encoder addVia $via
            } else {
                set tech_via [$tech findVia $word]
                if {$tech_via eq "NULL"} {
                    error "eco: unknown word $word in [$net getName]"
                }
                $encoder addTechVia $tech_via
            }
        }
    }
    $encoder end
}

foreach name $names {
    set net [[block] findNet $name]
    if {$net eq "NULL" || ![dict exists $routes $name]} {
        error "eco: net $name missing from the routed copy"
    }
    if {[$net getWire] ne "NULL"} {
        error "eco: net $name still has wires"
    }
    encode_wire $net [dict get $routes $name]
}
puts "eco: wires of [llength $names] nets taken from the routed copy"

# CHECKS AND FINAL DATABASE
set antenna_nets [check_antennas -report_file $build/reports/6_final_antenna.rpt]
puts "eco: $antenna_nets antenna violations"
detailed_route -check_only -output_drc $build/reports/6_final_drc.rpt
set report [open $build/reports/6_final_drc.rpt]
set drc_markers [regexp -all -line {^violation type:} [read $report]]
close $report
puts "eco: $drc_markers router markers"
global_connect
check_placement
save_stage 6_final

# PARASITICS AND TIMING
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner ss $build/6_final.spef
read_spef -corner ff $build/6_final.spef
read_constraints func
set reports $build/reports
foreach corner {ss ff} {
    report_clock_skew -scene $corner > $reports/6_final_skew_$corner.txt
    report_checks -path_delay min -scene $corner -group_path_count 5 > $reports/6_final_hold_$corner.txt
}
set freeze [get_nets u_regs/count_freeze]
report_checks -path_delay max -scene ss -through $freeze -group_path_count 3 > $reports/freeze_setup.txt
report_checks -path_delay min -scene ff -through $freeze -group_path_count 3 > $reports/freeze_hold.txt
set stage_name 6_final
source flow/common/timing_report.tcl
puts [format "eco final: setup WNS %.1f ps at SS, hold WNS %.1f ps at SS and %.1f ps at FF" \
    [worst_slack -max] [worst_slack -min -scene ss] [worst_slack -min -scene ff]]
puts "eco final: $drc_markers router markers, $antenna_nets antenna violations"
