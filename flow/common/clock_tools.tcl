# CLOCK TREE QUERIES
set ::clock_buffer_sizes [lmap size {BUFx24 BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4} {set size ${size}_ASAP7_75t_L}]

# Unclocked pins report an infinite arrival.
proc finite {time} {
    expr {[string is double -strict $time] && abs($time) < 1e30}
}

proc mean_register_arrival {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        if {[get_property [get_property $pin instance] is_macro]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![finite $arrival]} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    return [expr {$sum / max($count, 1)}]
}

# SRAMs whose clock pins lie within reach of each other share a buffer, placed among their
# pins. Each such buffer has a root buffer of its own at the clock pin, which drives the long
# wire to it, so the SRAMs' clock skips the register tree. One root buffer for all groups
# drove 190 um of wire with a 91 ps slew and brought the SRAMs only 10 to 25 ps ahead.
proc feed_sram_clocks {srams source root_buffer buffer reach_um} {
    set port [[block] findBTerm core_clk]
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set groups {}
    foreach sram $srams {
        lassign [[$sram findITerm clk] getAvgXY] ok x y
        set joined 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index] gx gy members
            if {[microns [expr {abs($x - $gx) + abs($y - $gy)}]] <= $reach_um} {
                lset groups $index 2 [concat $members [list $sram]]
                set joined 1
                break
            }
        }
        if {!$joined} {
            lappend groups [list $x $y [list $sram]]
        }
    }

    set root_master [[ord::get_db] findMaster $root_buffer]
    set master [[ord::get_db] findMaster $buffer]
    set number 0
    set roots {}
    foreach group $groups {
        set members [lindex $group 2]
        set sum_x 0
        set sum_y 0
        foreach sram $members {
            lassign [[$sram findITerm clk] getAvgXY] ok x y
            incr sum_x $x
            incr sum_y $y
        }
        set name sram_clock_[incr number]
        set root [odb::dbInst_create [block] $root_master ${name}_root_buffer]
        set feed [odb::dbNet_create [block] ${name}_root]
        $feed setSigType CLOCK
        [$root findITerm A] connect $source
        [$root findITerm Y] connect $feed
        $root setLocation [$pin_box xMin] [expr {[$pin_box yMin] - [dbu [expr {1.0 + 1.0 * $number}]]}]
        $root setPlacementStatus PLACED
        lappend roots $root
        set cell [odb::dbInst_create [block] $master ${name}_buffer]
        set net [odb::dbNet_create [block] $name]
        $net setSigType CLOCK
        [$cell findITerm A] connect $feed
        [$cell findITerm Y] connect $net
        foreach sram $members {
            [$sram findITerm clk] connect $net
        }
        $cell setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $cell setPlacementStatus PLACED
        puts "clock: ${name}_buffer on [$feed getName] drives [join [lmap sram $members {$sram getName}] {, }]"
    }
    return $roots
}

# Each buffer that feeds macro clock pins, directly or through one more buffer, takes the
# size that brings its macros nearest the wanted lead over the registers' mean. Such
# buffers lie at different distances from the macros that they feed.
proc feed_macros {buffer} {
    set macros {}
    foreach pin [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$pin isOutputSignal]} continue
        set load [$pin getInst]
        if {[[$load getMaster] isBlock]} {
            lappend macros $pin
        } elseif {[string match BUF* [[$load getMaster] getName]]} {
            lappend macros {*}[feed_macros $load]
        }
    }
    return $macros
}

proc balance_macro_clocks {buffers lead_ps sizes} {
    set mean [mean_register_arrival]
    foreach buffer $buffers {
        set pins [feed_macros $buffer]
        set best ""
        foreach size $sizes {
            $buffer swapMaster [[ord::get_db] findMaster $size]
            estimate_parasitics -placement
            set sum 0.0
            foreach pin $pins {
                set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
                set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
            }
            set miss [expr {abs($mean - $sum / [llength $pins] - $lead_ps)}]
            if {$best eq "" || $miss < [lindex $best 1]} {
                set best [list $size $miss]
            }
        }
        $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
        puts "clock: [$buffer getName] is [lindex $best 0]"
    }
    estimate_parasitics -placement
}

proc report_sram_clocks {srams} {
    set mean [mean_register_arrival]
    foreach sram $srams {
        set arrival [get_property [get_pins [$sram getName]/clk] arrival_max_rise]
        puts [format "clock: %s clock at %.1f ps, %.1f ps ahead of the registers' mean" [$sram getName] $arrival [expr {$mean - $arrival}]]
    }
}

proc is_hold_cell {inst} {
    set mark [odb::dbBoolProperty_find $inst hold_repair]
    return [expr {$mark ne "NULL" && [$mark getValue]}]
}

# Instances that hold repair has added, by the record.
proc hold_buffers {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[is_hold_cell $inst]} {
            lappend found $inst
        }
    }
    return $found
}

# Area of the hold buffers over all standard-cell area, in percent.
proc hold_buffer_share {} {
    set all 0.0
    set hold 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        set all [expr {$all + $area}]
        if {[is_hold_cell $inst]} {
            set hold [expr {$hold + $area}]
        }
    }
    return [expr {100.0 * $hold / max($all, 1e-9)}]
}
