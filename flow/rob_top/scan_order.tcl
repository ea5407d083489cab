# SCAN ORDER BY CLOCK TREE
# The chains are stitched by place before the tree exists, and a hop between registers
# under different roots of the top tree sees 20 to 45 ps of skew and derate at FF. Hold
# repair paid for these hops with about 2,000 buffers on SI pins. The core clock's chains
# are stitched again here in the order of the tree, so that a hop leaves its leaf only
# once the leaf's registers are done. The chains keep their scan ports and their lengths.
source flow/common/spare_group.tcl
set core_chains {16 17 18}

proc scan_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

proc repeater {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# The clock drivers above a register, from the port down.
proc clock_path {flop} {
    set path {}
    set net [[$flop findITerm CLK] getNet]
    while {![llength [$net getBTerms]]} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            error "scan order: the clock of [$flop getName] has no driver"
        }
        set inst [$driver getInst]
        set path [linsert $path 0 [$inst getName]]
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL"} {
            error "scan order: [$inst getName] in the clock of [$flop getName] has no clock input"
        }
        set net [$input getNet]
    }
    return [concat [list [[lindex [$net getBTerms] 0] getName]] $path]
}

# The scan flip-flop whose SI this net reaches, through port buffers and repair buffers or
# inverter pairs.
proc next_in_chain {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set buffers {}
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            if {[scan_flop $inst] && [[$pin getMTerm] getName] eq "SI"} {
                return [list $inst $net]
            }
            if {[repeater $inst]} {
                lappend buffers $inst
            }
        }
        set next ""
        foreach buffer $buffers {
            set output [[$buffer findITerm Y] getNet]
            if {[next_in_chain_quick $output]} {
                set next $output
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}

# Whether a net leads on to an SI pin through repeaters.
proc next_in_chain_quick {net} {
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        if {[scan_flop $inst] && [[$pin getMTerm] getName] eq "SI"} {
            return 1
        }
        if {[repeater $inst] && [next_in_chain_quick [[$inst findITerm Y] getNet]]} {
            return 1
        }
    }
    return 0
}

# Whether a net reaches the given port net through repeaters.
proc next_reaches_port {net port_net} {
    if {$net eq $port_net} {
        return 1
    }
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[$pin isInputSignal] && [repeater $inst] && [next_reaches_port [[$inst findITerm Y] getNet] $port_net]} {
            return 1
        }
    }
    return 0
}

# CHAINS AS STITCHED
# Each chain from its scan_in port: the net at the first SI, its registers in order, and
# the input pin of the scan_out port's buffer.
set chains {}
foreach bit $core_chains {
    set port_net [[[block] findBTerm "scan_in\[$bit\]"] getNet]
    set found [next_in_chain $port_net]
    if {$found eq ""} {
        error "scan order: scan_in\[$bit\] reaches no register"
    }
    lassign $found flop head
    set flops {}
    set seen {}
    while {$flop ne ""} {
        if {[dict exists $seen [$flop getName]]} {
            error "scan order: chain $bit loops at [$flop getName]"
        }
        dict set seen [$flop getName] 1
        lappend flops $flop
        set found [next_in_chain [[$flop findITerm QN] getNet]]
        set flop [lindex $found 0]
    }
    set out_net [[[block] findBTerm "scan_out\[$bit\]"] getNet]
    if {![next_reaches_port [[[lindex $flops end] findITerm QN] getNet] $out_net]} {
        error "scan order: chain $bit stops at [[lindex $flops end] getName], short of scan_out\[$bit\]"
    }
    set out_driver [driver_of $out_net]
    if {$out_driver eq "" || ![repeater [$out_driver getInst]]} {
        error "scan order: scan_out\[$bit\] has no port buffer"
    }
    set tail [[$out_driver getInst] findITerm A]
    dict set chains $bit [list $head $flops $tail]
    puts "scan order: chain $bit as stitched, [llength $flops] flip-flops"
}

# UNITS
# A register whose QN feeds only the D pin of the next one in its chain (a synchronizer's
# first stage) keeps that one behind it.
proc feeds_only_next {flop next} {
    set net [[$flop findITerm QN] getNet]
    for {set step 0} {$step < 2} {incr step} {
        set readers [lmap pin [$net getITerms] {
            if {[$pin isInputSignal] && !([scan_flop [$pin getInst]] && [[$pin getMTerm] getName] eq "SI")} { set pin } else { continue }
        }]
        if {[llength $readers] != 1 || [llength [$net getBTerms]]} {
            return 0
        }
        set reader [lindex $readers 0]
        set inst [$reader getInst]
        if {[scan_flop $inst]} {
            return [expr {$inst eq $next && [[$reader getMTerm] getName] eq "D"}]
        }
        if {![regexp {^(INV|BUF|HB)} [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm Y] getNet]
    }
    return 0
}

set units {}
set unit_count 0
dict for {bit chain} $chains {
    set flops [lindex $chain 1]
    set unit {}
    foreach flop $flops next [lrange $flops 1 end] {
        lappend unit $flop
        if {$next ne "" && [feeds_only_next $flop $next]} continue
        lappend units $unit
        set unit {}
    }
}

# ORDER
# Units are grouped by the drivers on their clock path, and the groups of each driver are
# taken nearest first from where the chain stands. Within a leaf the registers also go
# nearest first.
proc unit_item {unit} {
    set head [lindex $unit 0]
    lassign [$head getLocation] x y
    list [clock_path $head] $x $y $unit
}

proc nearest_first {items x y} {
    set ordered {}
    while {[llength $items]} {
        set best 0
        set best_distance ""
        set index 0
        foreach item $items {
            set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $items $best]
        set items [lreplace $items $best $best]
        lappend ordered $item
        set x [lindex $item 1]
        set y [lindex $item 2]
    }
    return $ordered
}

# Items are {path x y unit}; returns the units in order and the last location.
proc tree_order {items x y} {
    set groups {}
    set here {}
    foreach item $items {
        set path [lindex $item 0]
        if {[llength $path] == 0} {
            lappend here $item
        } else {
            dict lappend groups [lindex $path 0] [lreplace $item 0 0 [lrange $path 1 end]]
        }
    }
    set order {}
    foreach item [nearest_first $here $x $y] {
        lappend order [lindex $item 3]
        set x [lindex $item 1]
        set y [lindex $item 2]
    }
    while {[dict size $groups]} {
        set best ""
        set best_distance ""
        dict for {driver members} $groups {
            foreach member $members {
                set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $driver
                    set best_distance $distance
                }
            }
        }
        lassign [tree_order [dict get $groups $best] $x $y] sub_order x y
        lappend order {*}$sub_order
        dict unset groups $best
    }
    return [list $order $x $y]
}

set start [[lindex [[[block] findBTerm "scan_in\[[lindex $core_chains 0]\]"] getBPins] 0] getBBox]
set start_x [$start xMin]
set start_y [$start yMin]
set items [lmap unit $units {unit_item $unit}]
set order [lindex [tree_order $items $start_x $start_y] 0]

# RESTITCH
# Every SI pin is taken off its net, and each chain is stitched again on its own head net
# and port buffer. Repair buffers that served SI pins alone are removed.
set old_nets {}
foreach unit $order {
    foreach flop $unit {
        set pin [$flop findITerm SI]
        dict set old_nets [[$pin getNet] getName] 1
        $pin disconnect
    }
}
set total [llength $order]
set count [llength $core_chains]
set index 0
set hops_within 0
foreach bit $core_chains {
    lassign [dict get $chains $bit] head flops tail
    set first [expr {$total * $index / $count}]
    set last [expr {$total * ($index + 1) / $count - 1}]
    incr index
    set net $head
    set previous_leaf ""
    set chain [concat {*}[lrange $order $first $last]]
    foreach flop $chain {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        set leaf [[[driver_of [[$flop findITerm CLK] getNet]] getInst] getName]
        if {$leaf eq $previous_leaf} {
            incr hops_within
        }
        set previous_leaf $leaf
    }
    dict set old_nets [[$tail getNet] getName] 1
    $tail disconnect
    $tail connect $net
    puts "scan order: chain $bit stitched again, [llength $chain] flip-flops"
}

set removed 0
set names [dict keys $old_nets]
while {[llength $names]} {
    set net [[block] findNet [lindex $names 0]]
    set names [lrange $names 1 end]
    if {$net eq "NULL"} continue
    set loads [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {[llength $loads] || [llength [$net getBTerms]]} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![repeater [$driver getInst]]} continue
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
    lappend names [$input getName]
}
puts "scan order: $total units, $hops_within hops within a leaf, $removed repair buffers of SI pins removed"
