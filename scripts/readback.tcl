# SESSION
# One view of one level a session, read as an integrator reads it: the abstract (LEF and one
# Liberty corner) through a generated wrapper, or the netlist with its SPEF.
set view $::env(VIEW)
set level $::env(LEVEL)
set corner $::env(CORNER)
set handoff $::env(HANDOFF)
set out $::env(OUT)
set clock_periods {core_clk 1000 cfg_clk 5000}
file mkdir $out

proc fail {message} {
    puts "READBACK FAIL $::level $::view $::corner: $message"
    exit 1
}

proc need {path} {
    if {![file readable $path]} {
        fail "$path can't be read"
    }
    return $path
}

if {$view eq "abstract"} {
    # ABSTRACT
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    set lef [need $handoff/lef/$level.lef]
    set lib [need $handoff/lib/${level}_$corner.lib]
    read_lef $lef
    read_liberty $lib
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
        fail "no macro $level in $lef"
    }
    set liberty_cell [get_lib_cells -quiet ${level}_$corner/$level]
    if {$liberty_cell eq ""} {
        fail "no cell $level in library ${level}_$corner"
    }

    # LEF against Liberty, bit by bit
    set lef_pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        dict set lef_pins [$mterm getName] [string map {inout bidirect} [string tolower [$mterm getIoType]]]
    }
    set liberty_pins {}
    foreach pin [get_lib_pins ${level}_$corner/$level/*] {
        if {[$pin is_bus] || [$pin is_bundle]} continue
        dict set liberty_pins [get_name $pin] [get_property $pin direction]
    }
    set mismatches {}
    dict for {name direction} $lef_pins {
        if {![dict exists $liberty_pins $name]} {
            lappend mismatches "$name only in LEF"
        } elseif {[dict get $liberty_pins $name] ne $direction} {
            lappend mismatches "$name $direction in LEF, [dict get $liberty_pins $name] in Liberty"
        }
    }
    dict for {name direction} $liberty_pins {
        if {![dict exists $lef_pins $name]} {
            lappend mismatches "$name only in Liberty"
        }
    }
    foreach mismatch $mismatches {
        puts "readback: $mismatch"
    }
    if {[llength $mismatches]} {
        fail "[llength $mismatches] pins differ between LEF and Liberty, first [lindex $mismatches 0]"
    }

    # Wrapper
    # Every LEF pin is brought out to a port of the same name, with buses kept whole.
    set buses {}
    foreach name [lsort -dictionary [dict keys $lef_pins]] {
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
            dict lappend buses $base $bit
            dict set directions $base [dict get $lef_pins $name]
        } else {
            dict set buses $name {}
            dict set directions $name [dict get $lef_pins $name]
        }
    }
    set declarations {}
    set connections {}
    dict for {name bits} $buses {
        set direction [string map {bidirect inout} [dict get $directions $name]]
        set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
        lappend declarations "  $direction $range$name;"
        lappend connections "    .$name\($name\)"
    }
    set wrapper $out/${level}_wrapper.v
    set file [open $wrapper w]
    puts $file "module ${level}_wrapper ([join [dict keys $buses] {, }]);"
    puts $file [join $declarations \n]
    puts $file "  $level u_block (\n[join $connections ,\n]\n  );"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    if {[catch {link_design ${level}_wrapper} message]} {
        fail "wrapper does not link: $message"
    }

    # Clocks and ports
    set clocks {}
    dict for {clock period} $clock_periods {
        if {[dict exists $lef_pins $clock]} {
            create_clock -name $clock -period $period [get_ports $clock]
            lappend clocks $clock
        }
    }
    if {"core_clk" ni $clocks} {
        fail "no core_clk pin"
    }
    set_input_delay 0 -clock core_clk [delete_from_list [all_inputs] [get_ports $clocks]]
    set_output_delay 0 -clock core_clk [all_outputs]

    # Arcs of every pin
    # An output's arcs end on it. An input's arcs start on it, or are checks from a clock pin.
    set arcs [llength [lindex [get_timing_edges -of_objects [get_cells u_block]] 0]]
    set with_arcs 0
    set without_arcs {}
    set untimed {}
    foreach pin [get_pins u_block/*] {
        if {[get_property $pin direction] eq "output"} {
            set count [llength [lindex [get_timing_edges -to $pin] 0]]
        } else {
            set count [llength [lindex [get_timing_edges -from $pin] 0]]
            foreach clock $clocks {
                incr count [llength [lindex [get_timing_edges -from [get_pins u_block/$clock] -to $pin] 0]]
            }
        }
        set name [get_full_name $pin]
        if {!$count} {
            lappend without_arcs $name
            continue
        }
        incr with_arcs
        if {[get_property $pin slack_max] eq "INF" && [get_property $pin slack_min] eq "INF"} {
            lappend untimed $name
        }
    }
    puts "readback: [llength $without_arcs] pins without arcs: [lsort -dictionary $without_arcs]"
    report_checks -path_delay max -through [get_pins u_block/* -filter "direction == output"] -format full_clock
    report_checks -path_delay max -through [get_pins u_block/* -filter "direction == input"] -format full_clock
    report_checks -path_delay min -through [get_pins u_block/* -filter "direction == input"] -format full_clock
    if {!$with_arcs} {
        fail "the Liberty cell has no arcs"
    }
    if {[llength $untimed]} {
        fail "[llength $untimed] pins with arcs are not timed, first [lindex $untimed 0]"
    }
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    puts [format "READBACK PASS %s abstract %s: %d pins match LEF and Liberty, %d arcs, %d of %d pins timed (%d without arcs), setup %.1f ps, hold %.1f ps in the wrapper" \
        $level $corner [dict size $lef_pins] $arcs $with_arcs [dict size $lef_pins] [llength $without_arcs] $setup $hold]
    exit 0
}

# PARASITICS
set netlist [need $handoff/netlist/$level.v]
set spef [need $handoff/spef/$level.spef]
set sdc [need $handoff/sdc/$level.func.sdc]
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty [need $lib]
}
read_verilog $netlist
if {[catch {link_design $level} message]} {
    fail "netlist does not link: $message"
}
if {[catch {read_spef $spef} message]} {
    fail "SPEF not read: $message"
}
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Annotation
# Every net with a load must take its parasitics from the SPEF, in full. Drivers of nets
# without a load (unused macro read bits) get no entry from extraction and are only counted.
set annotation $out/${level}_annotation.txt
report_parasitic_annotation -report_unannotated > $annotation
set file [open $annotation]
set lines [split [read $file] \n]
close $file
if {![regexp {Found (\d+) unannotated drivers} [lindex $lines 0] -> unannotated]
    || [lsearch -regexp $lines {Found \d+ partially unannotated}] < 0} {
    fail "no annotation report in $annotation"
}
regexp {Found (\d+) partially unannotated} [lindex $lines [lsearch -regexp $lines {partially unannotated}]] -> partial
set unloaded 0
set loaded {}
foreach line $lines {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net ne "" && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend loaded $name
    } else {
        incr unloaded
    }
}

set spef_nets 0
set file [open $spef]
while {[gets $file line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
        incr spef_nets
    }
}
close $file
set nets [llength [get_nets -hierarchical *]]
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded
set setup [worst_slack -max]
set hold [worst_slack -min]
set summary [format "%d nets in the SPEF for %d in the netlist, %d drivers unannotated (%d with a load, %d without), %d partially, setup %.1f ps, hold %.1f ps" \
    $spef_nets $nets $unannotated [llength $loaded] $unloaded $partial $setup $hold]
foreach name $loaded {
    puts "readback: no parasitics for the net of $name"
}
if {[llength $loaded] || $partial || !$spef_nets} {
    fail $summary
}
puts "READBACK PASS $level $view $corner: $summary"
