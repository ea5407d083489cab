set level $::env(GATE_LEVEL)
set stage $::env(GATE_STAGE)
set mode $::env(GATE_MODE)
set sdc constraints/$level.$mode.sdc
if {[info exists ::env(GATE_SDC)]} {
    set sdc $::env(GATE_SDC)
}
set failures {}

read_db build/$level/$stage.odb
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

# CONSTRAINTS
# A name that matches nothing only warns while the SDC is read, so the warnings are
# caught and counted.
sta::with_output_to_variable text {
    read_sdc $sdc
}
set unmatched [regexp -all -line {not found} $text]
puts "$level $mode: $unmatched constraint names match nothing"
if {$unmatched > 0} {
    puts $text
    lappend failures "constraints match nothing"
}

sta::with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}

# SPARE FLIP-FLOPS
# A spare flip-flop's clock is tied low by a tie cell of its own group, and only such a pin
# may stand unclocked. The report's count line goes with them when they are all it lists.
set kept {}
set spares 0
foreach line [split [string trim $text] \n] {
    set pin [string trim $line]
    if {[regexp {^(spare_g\d+)_sdfhx1_\d+/CLK$} $pin -> group]} {
        set net [get_nets -quiet -of_objects [get_pins $pin]]
        if {$net ne "" && [get_full_name $net] eq "${group}_tie_seq"} {
            incr spares
            continue
        }
    }
    lappend kept $line
}
if {[llength $kept] == 1 && [regexp "^Warning: There are $spares unclocked register/latch pins\\.\$" [lindex $kept 0]]} {
    set kept {}
}
puts "$level $mode: $spares spare flip-flops with their clocks tied"
set text [string trim [join $kept \n]]
if {$text ne ""} {
    puts [join [lrange [split $text \n] 0 40] \n]
    lappend failures "unconstrained endpoints or unclocked registers"
}

# MACROS
# Legal placement covers overlaps and rows. A macro must also sit inside the core, on
# the manufacturing grid, in an orientation the process allows.
if {[catch {check_placement -verbose} message]} {
    puts $message
    lappend failures "illegal placement"
}

set block [[[ord::get_db] getChip] getBlock]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        lappend failures "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend failures "$name is turned [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "$name is not fixed"
    }
}

# SUPPLIES
set open 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            incr open
        }
    }
}
puts "$level: $open supply pins on no net"
if {$open > 0} {
    lappend failures "$open supply pins on no net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts $message
        lappend failures "$net grid is not in one piece"
    }
}

if {[llength $failures] > 0} {
    puts "GATE FAIL $level $mode: [join $failures {; }]"
    exit 1
}
puts "GATE PASS $level $mode"
