# SCAN ENABLE TREE
# Both modes hold scan_en by case analysis, and the parasitic estimate then gives the nets
# of its tree no wire at all, so a repair sizes the tree for its pin loads alone. Built that
# way at placement, an INVx2 drove 18 SE pins spread over 167 um, which sign-off read at
# 473 ps of slew at SS on the routed top (run so-electrical-0). Each stage therefore
# repairs the tree with scan_en free and its wires estimated, and holds scan_en again before
# any timing repair. Between these repairs the tree's cells are do-not-touch, because the
# timing repairs see no slew on it.

# The buffers and inverters from the scan_en port down.
proc scan_enable_cells {} {
    set cells {}
    set nets [list [[[block] findBTerm scan_en] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {![$pin isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            lappend cells $inst
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
    return $cells
}

proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    foreach inst [scan_enable_cells] {
        $inst setDoNotTouch 0
    }
}

# Holds scan_en and the tree's cells again, and prints the tree's size and its worst input
# slew on the parasitics of the moment.
proc hold_scan_enable {stage} {
    set cells [scan_enable_cells]
    set worst 0.0
    set nets [list [[[block] findBTerm scan_en] getNet]]
    foreach inst $cells {
        lappend nets [[$inst findITerm Y] getNet]
    }
    foreach net $nets {
        foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
            if {[get_property $pin direction] eq "input"} {
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
    }
    foreach inst $cells {
        $inst setDoNotTouch 1
    }
    set_case_analysis 0 [get_ports scan_en]
    puts [format "%s: scan enable tree of %d buffers and inverters, worst slew %.1f ps" $stage [llength $cells] $worst]
}
