# CLOCK DOMAINS
# The port at the root of a clock pin's tree, through buffers, inverters and clock gates.
proc clock_root {net} {
    while {1} {
        set term [lindex [$net getBTerms] 0]
        if {$term ne ""} {
            return [$term getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [lindex [lmap pin [$inst getITerms] {
            if {[[$pin getMTerm] getIoType] eq "INPUT" && [[$pin getMTerm] getName] in {A CLK}} { set pin } else { continue }
        }] 0]
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
}

# The flip-flop whose D pin alone reads this net, directly or through one inverter or buffer.
proc only_follower {net} {
    for {set step 0} {$step < 2} {incr step} {
        set readers [lmap pin [$net getITerms] {
            if {[$pin isInputSignal]} { set pin } else { continue }
        }]
        if {[llength $readers] != 1 || [llength [$net getBTerms]]} {
            return ""
        }
        set reader [lindex $readers 0]
        set inst [$reader getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            return [expr {[[$reader getMTerm] getName] eq "D" ? $inst : ""}]
        }
        if {![regexp {^(INV|CKINV|BUF|HB)} [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm Y] getNet]
    }
    return ""
}

# CHAINS BY LOCATION
# A flip-flop whose output feeds only the D pin of another (a synchronizer's first stage) is
# followed by that one in its chain, so that no chain ends on it and it feeds nothing else.
# Spare flip-flops stay off the chains.
source flow/common/spare_group.tcl
set flops [lmap flop [insts_of_master SDFH*] {
    expr {[string match $spare_prefix* [$flop getName]] ? [continue] : $flop}
}]
set band [dbu 10]
set domains {}
set follower {}
set led {}
foreach flop $flops {
    set root [clock_root [[$flop findITerm CLK] getNet]]
    if {![dict exists $scan_chains $root]} {
        error "scan: [$flop getName] is clocked by '$root', which has no chains"
    }
    dict lappend domains $root $flop

    set next [only_follower [[$flop findITerm QN] getNet]]
    if {$next ne ""} {
        dict set follower [$flop getName] $next
        dict set led [$next getName] 1
    }
}

# Each clock's flip-flops follow a serpentine of 10 um bands and are cut into chains of
# equal length, on the scan_in and scan_out bits that scan_chains gives that clock.
dict for {root members} $domains {
    set ranked {}
    foreach flop $members {
        if {[dict exists $led [$flop getName]]} continue
        lassign [$flop getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend ranked [list $row $along $flop]
    }
    set units {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] {
        set unit [list [lindex $entry 2]]
        while {[dict exists $follower [[lindex $unit end] getName]]} {
            lappend unit [dict get $follower [[lindex $unit end] getName]]
        }
        lappend units $unit
    }
    # A ring of flip-flops that only feed each other has no first stage: take them one by one.
    set placed [concat {*}$units]
    if {[llength $placed] < [llength $members]} {
        set names [lmap flop $placed {$flop getName}]
        foreach flop $members {
            if {[$flop getName] ni $names} {
                lappend units [list $flop]
            }
        }
    }

    set bits [dict get $scan_chains $root]
    set count [llength $bits]
    set total [llength $units]
    for {set index 0} {$index < $count} {incr index} {
        set bit [lindex $bits $index]
        set first [expr {$total * $index / $count}]
        set last [expr {$total * ($index + 1) / $count - 1}]
        set chain [concat {*}[lrange $units $first $last]]

        set input [[block] findBTerm "scan_in\[$bit\]"]
        set net [$input getNet]
        if {$net eq "NULL" || $net eq ""} {
            set net [odb::dbNet_create [block] "scan_in\[$bit\]"]
            $input connect $net
        }
        foreach flop $chain {
            [$flop findITerm SI] connect $net
            set net [[$flop findITerm QN] getNet]
        }

        # The RTL ties scan_out low through a buffer, which the chain's last QN replaces.
        set output [[block] findBTerm "scan_out\[$bit\]"]
        set tied [$output getNet]
        $output disconnect
        $output connect $net
        if {$tied ne "NULL" && $tied ne ""} {
            set driver [driver_of $tied]
            if {$driver ne "" && [llength [$tied getITerms]] == 1} {
                set buffer [$driver getInst]
                set source [[lindex [lmap pin [$buffer getITerms] {
                    if {[$pin isInputSignal]} { set pin } else { continue }
                }] 0] getNet]
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $tied
                if {[$source getITermCount] == 1} {
                    odb::dbInst_destroy [[driver_of $source] getInst]
                    odb::dbNet_destroy $source
                }
            }
        }
        puts "scan: chain $bit on $root, [llength $chain] flip-flops"
    }
}
