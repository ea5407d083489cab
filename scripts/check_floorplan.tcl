set level $::env(CHECK_LEVEL)
set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}
proc pass {text} {
    puts "ok   $text"
}
proc setting {file name} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp -line "^set $name (\\S+)" $text -> value]} {
        error "$file sets no $name"
    }
    return $value
}

# TARGETS
set allowed_orients {R0 MX MY R180}
set halo 2.0
if {$level eq "rob_slice"} {
    set top_layer M6
    set utilization 0.54
    set utilization_placed 0.64
    set bank_orients {R0 MY}
    set port_edges {* right}
    set centre_ports {core_clk}
    set scan_chains 4
    set reserved_least 560
} else {
    set top_layer M7
    set utilization 0.60
    set utilization_placed 0.75
    set port_edges {req_* left cpl_* right inv_* right rrq_* right iss_* right csr_* top core_* top cfg_* top scan_* bottom}
    set centre_ports {}
    set scan_chains 4
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [[[ord::get_db] getChip] getBlock]
set tech [[ord::get_db] getTech]
set unit [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::unit} }
set die [$block getDieArea]
set core [$block getCoreArea]

# FLOW SETTINGS
set flow_layer [setting flow/$level/setup.tcl top_routing_layer]
if {$flow_layer ne $top_layer} {
    fail "flow routes up to $flow_layer, the target is $top_layer"
} else {
    pass "flow routes up to $flow_layer"
}
set flow_utilization [setting flow/$level/floorplan.tcl [expr {$level eq "rob_slice" ? "utilization" : "spine_utilization"}]]
if {$flow_utilization != $utilization} {
    fail "floorplan sized at utilization $flow_utilization, the target is $utilization"
} else {
    pass "floorplan sized at utilization $flow_utilization"
}
set channel [setting flow/$level/floorplan.tcl channel]
if {$level eq "rob_slice"} {
    if {$channel < 8 || $channel > 12} {
        fail "bank pin channel of $channel um, the target is 8 to 12 um"
    }
} elseif {$channel > 12} {
    fail "channel of $channel um between the slice rows, over 12 um"
}

# UTILIZATION
# Over the core that the level's own cells may use: hardened slices are left out at the top.
set cell_area 0.0
set macro_area 0.0
set blocked 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq "rob_slice"} {
        lappend macros $inst
        set blocked [expr {$blocked + $area}]
    } elseif {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}} {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
    if {![$inst isPlaced]} {
        fail "[$inst getName] is not placed"
    }
}
set used [expr {($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]] - $blocked)}]
if {$used > $utilization_placed} {
    fail [format "utilization %.1f%% after placement, over the %.0f%% that the floorplan leaves room for" [expr {100 * $used}] [expr {100 * $utilization_placed}]]
} else {
    pass [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2)" [expr {100 * $used}] $cell_area $macro_area]
}

# MACROS
foreach macro $macros {
    set name [$macro getName]
    set orient [$macro getOrient]
    set box [$macro getBBox]
    if {$orient ni $allowed_orients} {
        fail "$name stands $orient; SRAMs take only R0, MX, MY or R180"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "$name lies outside the die"
    }
}
if {$level eq "rob_slice"} {
    set banks [lmap macro $macros {expr {[[$macro getMaster] getName] eq "fakeram_256x128" ? $macro : [continue]}}]
    foreach bank $banks {
        if {[$bank getOrient] ni $bank_orients} {
            fail "entry bank [$bank getName] stands [$bank getOrient]; banks stand upright, R0 or MY"
        }
    }
    set pairs 0
    foreach left $banks {
        if {[$left getOrient] ne "MY"} continue
        foreach right $banks {
            if {[$right getOrient] ne "R0" || [[$right getBBox] yMin] != [[$left getBBox] yMin]} continue
            set gap [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
            if {$gap >= 8 && $gap <= 12} {
                incr pairs
            }
        }
    }
    if {$pairs != [llength $banks] / 2} {
        fail "$pairs facing bank pairs with an 8 to 12 um pin channel, expected [expr {[llength $banks] / 2}]"
    } else {
        pass "$pairs facing bank pairs"
    }
}

# KEEP-OUTS
set keep [expr {round($halo * $unit)}]
set intruders 0
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $keep}]
    set y0 [expr {[$box yMin] - $keep}]
    set x1 [expr {[$box xMax] + $keep}]
    set y1 [expr {[$box yMax] + $keep}]
    foreach inst $cells {
        set cell [$inst getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            if {$intruders < 5} {
                fail "[$inst getName] stands within $halo um of [$macro getName]"
            }
            incr intruders
        }
    }
}
if {$intruders} {
    fail "$intruders cells within the $halo um macro keep-out"
} else {
    pass "no cell within $halo um of a macro"
}

# PINS
set edges 0
set misplaced 0
foreach term [$block getBTerms] {
    if {[$term getSigType] ne "SIGNAL"} continue
    set name [$term getName]
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
                fail "$name has a pin on $layer, above $top_layer"
            }
            if {$name in $centre_ports} {
                set dx [um [expr {([$box xMin] + [$box xMax] - [$die xMin] - [$die xMax]) / 2}]]
                set dy [um [expr {([$box yMin] + [$box yMax] - [$die yMin] - [$die yMax]) / 2}]]
                if {abs($dx) > 5 || abs($dy) > 5 || $layer ne "M6"} {
                    fail "$name stands at [format %.1f,%.1f $dx $dy] um from the centre on $layer, not at the centre on M6"
                }
                continue
            }
            set side [expr {[$box xMin] <= [$die xMin] ? "left" : [$box xMax] >= [$die xMax] ? "right" : [$box yMin] <= [$die yMin] ? "bottom" : [$box yMax] >= [$die yMax] ? "top" : "inside"}]
            set wanted ""
            foreach {pattern edge} $port_edges {
                if {[string match $pattern $name]} {
                    set wanted $edge
                    break
                }
            }
            if {$side ne $wanted} {
                if {$misplaced < 5} {
                    fail "$name stands on the $side edge, not the $wanted"
                }
                incr misplaced
            }
            incr edges
        }
    }
}
if {$misplaced} {
    fail "$misplaced of $edges pins off their edge"
} else {
    pass "$edges pins on their edges"
}

# ROUTING LAYERS
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            set layer [$box getTechLayer]
            if {[$net getSigType] ni {POWER GROUND} && [$layer getType] eq "ROUTING" &&
                    [$layer getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
                fail "[$net getName] has a wire on [$layer getName], above $top_layer"
            }
        }
    }
}
if {$level eq "rob_slice"} {
    set reserved 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M6" && [$box getDY] <= [expr {round(0.032 * $unit)}]} {
            incr reserved
        }
    }
    # The clock pin's track is kept in two pieces.
    set reserved [expr {$reserved - 1}]
    if {$reserved < $reserved_least} {
        fail "$reserved M6 tracks reserved for the top, fewer than $reserved_least"
    } else {
        pass "$reserved M6 tracks reserved for the top"
    }
}

# SCAN CHAINS
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set term [lindex [$net getBTerms] 0]
        if {$term ne ""} {
            return [$term getName]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[[$pin getMTerm] getIoType] eq "OUTPUT"} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input ""
        foreach pin [[$driver getInst] getITerms] {
            if {[[$pin getMTerm] getIoType] eq "INPUT" && [[$pin getMTerm] getName] in {A CLK}} {
                set input $pin
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}
# Spare flip-flops stay off the chains.
source flow/common/spare_group.tcl
set flops [lmap inst $cells {
    expr {[string match SDFH* [[$inst getMaster] getName]] && ![string match $spare_prefix* [$inst getName]] ? $inst : [continue]}
}]
# Otherwise only the reset synchronizers' set/reset flip-flops stay off the chains.
set plain [lmap inst $cells {expr {[string match DFFHQ* [[$inst getMaster] getName]] ? $inst : [continue]}}]
if {[llength $plain]} {
    fail "[llength $plain] flip-flops without scan, such as [[lindex $plain 0] getName]"
}
# Pins and ports that a net reaches directly or through buffers and inverters.
proc reached {net} {
    set pins {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach out [$net getBTerms] {
            lappend ports [$out getName]
        }
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend pins $pin
            }
        }
    }
    return [list $pins $ports]
}
set seen {}
set lengths {}
set domain_lengths {}
set chains 0
foreach term [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$term getName] -> bit]} continue
    set net [$term getNet]
    if {$net eq "NULL" || $net eq ""} continue
    set length 0
    set roots {}
    set last ""
    while {1} {
        lassign [reached $net] pins ports
        set next [lmap pin $pins {expr {[[$pin getMTerm] getName] eq "SI" ? [$pin getInst] : [continue]}}]
        if {[llength $next] != 1} break
        set next [lindex $next 0]
        if {[dict exists $seen [$next getName]]} {
            fail "[$next getName] stands in two chains or a loop"
            break
        }
        dict set seen [$next getName] $bit
        dict set roots [set root [clock_root [[$next findITerm CLK] getNet]]] 1
        incr length
        set last $next
        set net [[$next findITerm QN] getNet]
    }
    if {!$length} continue
    incr chains
    lappend lengths $length
    dict lappend domain_lengths $root $length
    if {"scan_out\[$bit\]" ni $ports} {
        fail "the chain from scan_in\[$bit\] ends at [join $ports ,], not at scan_out\[$bit\]"
    }
    if {[dict size $roots] != 1} {
        fail "the chain from scan_in\[$bit\] mixes the clocks [dict keys $roots]"
    }
    if {[llength $pins] == 1 && [[[lindex $pins 0] getMTerm] getName] eq "D"} {
        fail "the chain from scan_in\[$bit\] ends on a synchronizer's first stage [$last getName]"
    }
}
set unchained [expr {[llength $flops] - [dict size $seen]}]
if {$chains != $scan_chains} {
    fail "$chains scan chains, expected $scan_chains"
} elseif {$unchained} {
    fail "$unchained of [llength $flops] scan flip-flops are in no chain"
} elseif {[llength [dict filter $domain_lengths script {root counts} {
            expr {[tcl::mathfunc::max {*}$counts] > 1.1 * [tcl::mathfunc::min {*}$counts] + 2}}]]} {
    fail "chain lengths $domain_lengths are not balanced within a clock"
} else {
    pass "$chains scan chains of [join $lengths {, }] flip-flops"
}

if {$failures} {
    puts "FLOORPLAN FAIL $level: $failures failures"
    exit 1
}
puts "FLOORPLAN PASS $level"
