# KIT TRACKS
set m6_pitch 0.064
set m6_offset 0.016

# The block's abstract for the level above. Signal pins stand as placed and the M6 straps
# are the supply pins. M1 to M5 are closed, but for a 0.5 um strip along the edge where
# each signal pin keeps its track.
proc write_abstract {file} {
    set block [block]
    set die [$block getDieArea]
    set width [microns [$die xMax]]
    set height [microns [$die yMax]]
    set out [open $file w]
    puts $out "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
    puts $out "MACRO [$block getName]"
    puts $out "  CLASS BLOCK ;"
    puts $out "  ORIGIN 0 0 ;"
    puts $out "  FOREIGN [$block getName] 0 0 ;"
    puts $out [format "  SIZE %.3f BY %.3f ;" $width $height]
    puts $out "  SYMMETRY X Y ;"

    # SIGNAL PINS
    set edge_pins {}
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        puts $out "  PIN [$term getName]"
        puts $out "    DIRECTION [$term getIoType] ;"
        puts $out "    USE [expr {[$term getSigType] eq "CLOCK" || [$term getName] eq $::clock_port ? "CLOCK" : "SIGNAL"}] ;"
        puts $out "    PORT"
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                puts $out [format "      LAYER %s ;\n        RECT %.3f %.3f %.3f %.3f ;" $layer \
                    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
                if {$layer ne "M6"} {
                    dict lappend edge_pins $layer [list [microns [$box yMin]] [microns [$box yMax]]]
                }
            }
        }
        puts $out "    END\n  END [$term getName]"
    }

    # SUPPLY PINS
    set straps {}
    foreach {name use} {VDD POWER VSS GROUND} {
        puts $out "  PIN $name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
        foreach wire [[$block findNet $name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
                if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} continue
                puts $out [format "        RECT %.3f %.3f %.3f %.3f ;" 0 [microns [$box yMin]] $width [microns [$box yMax]]]
                lappend straps [list [microns [$box yMin]] [microns [$box yMax]]]
            }
        }
        puts $out "    END\n  END $name"
    }

    # OBSTRUCTIONS
    puts $out "  OBS"
    set strip 0.5
    foreach layer {M1 M2 M3 M4 M5} {
        if {![dict exists $edge_pins $layer]} {
            puts $out [format "    LAYER %s ;\n      RECT 0 0 %.3f %.3f ;" $layer $width $height]
            continue
        }
        # The strips between pins are wide metal, which keeps its wider spacing from a wire.
        set spacing [microns [[[[ord::get_db] getTech] findLayer $layer] getSpacing [dbu $strip]]]
        puts $out [format "    LAYER %s ;\n      RECT 0 0 %.3f %.3f ;" $layer [expr {$width - $strip}] $height]
        foreach gap [open_gaps [dict get $edge_pins $layer] $spacing $height] {
            puts $out [format "      RECT %.3f %.3f %.3f %.3f ;" [expr {$width - $strip}] [lindex $gap 0] $width [lindex $gap 1]]
        }
    }
    # Each M6 track that the slice may use is closed at the width of a wire, so that the
    # top's wires on the reserved tracks keep the spacing of narrow wires.
    set reserved {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M6"} {
            dict set reserved [expr {round(([microns [$box yMin]] + [microns [$box yMax]]) / 2 * 1000)}] 1
        }
    }
    puts $out "    LAYER M6 ;"
    for {set y $::m6_offset} {$y < $height} {set y [expr {$y + $::m6_pitch}]} {
        if {[dict exists $reserved [expr {round($y * 1000)}]]} continue
        set under 0
        foreach strap $straps {
            if {$y + 0.016 > [lindex $strap 0] && $y - 0.016 < [lindex $strap 1]} {
                set under 1
            }
        }
        if {!$under} {
            puts $out [format "      RECT 0 %.3f %.3f %.3f ;" [expr {$y - 0.016}] $width [expr {$y + 0.016}]]
        }
    }
    puts $out "  END\nEND [$block getName]\n\nEND LIBRARY"
    close $out
}

# The y ranges between the given bands, each band widened by the spacing.
proc open_gaps {bands spacing height} {
    set gaps {}
    set low 0.0
    foreach band [lsort -real -index 0 $bands] {
        lassign $band bottom top
        if {$bottom - $spacing > $low} {
            lappend gaps [list $low [expr {$bottom - $spacing}]]
        }
        set low [expr {max($low, $top + $spacing)}]
    }
    if {$low < $height} {
        lappend gaps [list $low $height]
    }
    return $gaps
}
