if {![file exists $::env(CHECK_DEF)]} {
    puts "SPARE FAIL: no DEF $::env(CHECK_DEF)"
    exit 1
}
if {![info exists ::env(SPARE_LIMIT)] || ![string is double -strict $::env(SPARE_LIMIT)]} {
    puts "SPARE FAIL: no distance limit in SPARE_LIMIT"
    exit 1
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set level [$block getName]
set stage [file rootname [file tail $::env(CHECK_DEF)]]
set unit [$block getDbUnitsPerMicron]
set limit $::env(SPARE_LIMIT)
source flow/common/spare_group.tcl

# GROUPS AND REGISTERS
set expected {}
foreach {cell count} $spare_group {
    dict set expected $cell$spare_cell_suffix $count
}
set groups {}
set registers {}
foreach inst [$block getInsts] {
    if {[regexp "^(${spare_prefix}g\\d+)_" [$inst getName] -> group]} {
        dict lappend groups $group $inst
    } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend registers $inst
    }
}

# What keeps a group from serving a metal-only fix as placed, or "" when it is complete and
# unused.
proc group_fault {group insts} {
    global expected
    set counts {}
    set members {}
    foreach inst $insts {
        dict incr counts [[$inst getMaster] getName]
        dict set members $inst 1
    }
    foreach master [lsort -unique [concat [dict keys $expected] [dict keys $counts]]] {
        set want [expr {[dict exists $expected $master] ? [dict get $expected $master] : 0}]
        set have [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
        if {$have != $want} {
            return "$have $master, expected $want"
        }
    }
    set ties [list ${group}_tie_lo ${group}_tie_seq ${group}_tie_hi]
    foreach inst $insts {
        set tie_cell [string match TIE* [[$inst getMaster] getName]]
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            set where "[$inst getName]/[[$pin getMTerm] getName]"
            if {[$pin isInputSignal]} {
                if {$net eq "NULL" || [$net getName] ni $ties} {
                    return "$where is not on a tie net of its group"
                }
            } elseif {[$pin isOutputSignal] && $tie_cell} {
                if {$net eq "NULL" || [$net getName] ni $ties} {
                    return "$where does not drive a tie net of its group"
                }
            } elseif {[$pin isOutputSignal] && $net ne "NULL"} {
                if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                    return "$where drives net [$net getName]"
                }
            }
        }
    }
    foreach name $ties {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} continue
        set drivers 0
        foreach pin [$net getITerms] {
            if {![dict exists $members [$pin getInst]]} {
                return "tie net $name reaches [[$pin getInst] getName]"
            }
            if {[$pin isOutputSignal] && [string match TIE* [[[$pin getInst] getMaster] getName]]} {
                incr drivers
            }
        }
        if {$drivers != 1 || [llength [$net getBTerms]] > 0} {
            return "tie net $name has $drivers tie cells driving it"
        }
    }
    return ""
}

# COMPLETE GROUPS
set boxes {}
set incomplete 0
foreach group [lsort [dict keys $groups]] {
    set insts [dict get $groups $group]
    set fault [group_fault $group $insts]
    if {$fault ne ""} {
        incr incomplete
        if {$incomplete <= 20} {
            puts "spare: $group is incomplete: $fault"
        }
        continue
    }
    set box [[lindex $insts 0] getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach inst $insts {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    dict set boxes $group [list $x0 $y0 $x1 $y1]
}
set summary [format "%s %s: %d of %d spare groups complete" $level $stage [dict size $boxes] [dict size $groups]]
if {[dict size $boxes] == 0} {
    puts "SPARE FAIL $summary"
    exit 1
}
if {[llength $registers] == 0} {
    puts "SPARE FAIL $summary, no register in $::env(CHECK_DEF)"
    exit 1
}

# DISTANCES
# Manhattan distance from each register's centre to the nearest point of a group's outline.
# The second nearest group gives the distance once the nearest is used up.
set distances {}
set nearest {}
set unplaced 0
foreach inst $registers {
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set first Inf
    set second Inf
    set first_group ""
    dict for {group outline} $boxes {
        lassign $outline x0 y0 x1 y1
        set distance [expr {(max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)) / $unit}]
        if {$distance < $first} {
            set second $first
            set first $distance
            set first_group $group
        } elseif {$distance < $second} {
            set second $distance
        }
    }
    lappend distances [list [$inst getName] $first]
    lappend nearest [list $first_group $first $second [$inst getName]]
}
if {$unplaced} {
    puts "SPARE FAIL $summary, $unplaced registers not placed"
    exit 1
}
set distances [lsort -real -index 1 $distances]
lassign [lindex $distances end] farthest largest
set percentile [lindex $distances [expr {int(ceil(0.95 * [llength $distances])) - 1}] 1]

# MOST USED GROUP
# The group whose use would leave some register farthest from the rest, for the next fix.
if {[dict size $boxes] > 1} {
    set worst_group ""
    set worst_distance 0
    foreach group [dict keys $boxes] {
        foreach entry $nearest {
            lassign $entry first_group first second name
            set distance [expr {$first_group eq $group ? $second : $first}]
            if {$distance > $worst_distance} {
                set worst_group $group
                set worst_distance $distance
                set worst_register $name
            }
        }
    }
    puts [format "spare: once %s is used, %s is %.2f um from a complete group" \
        $worst_group $worst_register $worst_distance]
}

set result [format "%s; %d registers, the farthest %s at %.2f um, 95th percentile %.2f um, limit %s um" \
    $summary [llength $distances] $farthest $largest $percentile $limit]
if {$largest > $limit} {
    puts "SPARE FAIL $result"
    exit 1
}
puts "SPARE PASS $result"
