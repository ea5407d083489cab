# Functional mode removes the setup checks of the scan ports on the grounds that scan_en,
# held low, keeps SI out of every flip-flop. That holds only if every scan flip-flop's SE,
# and every hardened block's scan_en, follows the scan_en port through buffers and an even
# number of inverters alone, which this check traces on a final netlist.
if {![file readable $::env(CHECK_NETLIST)]} {
    puts "SCAN FAIL: no netlist $::env(CHECK_NETLIST)"
    exit 1
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_LEVEL)
set block [ord::get_db_block]
set level [$block getName]
source flow/common/spare_group.tcl

# SCAN ENABLE NET
set port [$block findBTerm scan_en]
if {$port eq "NULL"} {
    puts "SCAN FAIL $level: no scan_en port"
    exit 1
}
set enable_net [$port getNet]

# Buffers, the kit's delay cells and inverters may stand between the port and a pin.
proc repeater_input {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUFx|HB|INVx)} $master]} {
        return NULL
    }
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            return $term
        }
    }
    return NULL
}

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return NULL
}

# The cell that breaks the path from the port to a pin, or "" when repeaters alone drive
# it with the port's polarity.
proc enable_source {term} {
    global enable_net
    set net [$term getNet]
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return "unconnected"
        }
        if {$net eq $enable_net} {
            return [expr {$inverted ? "an odd number of inverters" : ""}]
        }
        set inst [net_driver $net]
        if {$inst eq "NULL"} {
            return "net [$net getName] without a driver"
        }
        set input [repeater_input $inst]
        if {$input eq "NULL"} {
            return "[$inst getName] ([[$inst getMaster] getName])"
        }
        if {[string match INV* [[$inst getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        set net [$input getNet]
    }
    return "a chain of more than 64 repeaters"
}

# Why a spare flip-flop could shift or take part in a chain, or "" when it cannot.
proc spare_fault {inst} {
    set net [[$inst findITerm SE] getNet]
    set tie [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
    if {$tie eq "NULL" || ![string match TIELO* [[$tie getMaster] getName]] || ![string match $::spare_prefix* [$tie getName]]} {
        return "SE is not tied low by a spare tie cell"
    }
    set net [[$inst findITerm SI] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
    if {$driver ne "NULL" && [regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} {
        return "SI follows flip-flop [$driver getName]"
    }
    return ""
}

# A spare flip-flop is in use once an ECO has given it a clock other than its group's tie.
proc spare_unused {inst} {
    set net [[$inst findITerm CLK] getNet]
    set tie [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
    expr {$tie ne "NULL" && [string match TIELO* [[$tie getMaster] getName]] && [string match $::spare_prefix* [$tie getName]]}
}

# SCAN FLIP-FLOPS AND BLOCKS
# Spare flip-flops keep SE tied low and stay off the chains until an ECO uses them, and
# then follow scan_en like every other.
set checked 0
set failures 0
set spares 0
set spare_failures 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master findMTerm scan_en] ne "NULL"} {
        set pin scan_en
    } elseif {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
        set pin SE
    } else {
        continue
    }
    if {[string match $spare_prefix* [$inst getName]] && [spare_unused $inst]} {
        set fault [spare_fault $inst]
        incr spares
        if {$fault ne ""} {
            incr spare_failures
            puts "SCAN FAIL $level: spare [$inst getName]: $fault"
        }
        continue
    }
    set term [$inst findITerm $pin]
    set source [enable_source $term]
    incr checked
    if {$source ne ""} {
        incr failures
        if {$failures <= 20} {
            puts "SCAN FAIL $level: [$inst getName]/$pin is driven through $source, not from scan_en"
        }
    }
}
if {$checked == 0} {
    puts "SCAN FAIL $level: no scan flip-flop or block found in $::env(CHECK_NETLIST)"
    exit 1
}
set result [format "%s scan_enable: %d of %d scan enable pins follow scan_en; %d of %d spare flip-flops tied low and off the chains" \
    $level [expr {$checked - $failures}] $checked [expr {$spares - $spare_failures}] $spares]
if {$failures || $spare_failures} {
    puts "SCAN FAIL $result"
    exit 1
}
puts "SCAN PASS $result"
