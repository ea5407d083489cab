# CLOCK TREE QUERIES

# Unclocked pins report an infinite arrival.
proc finite {time} {
    expr {[string is double -strict $time] && abs($time) < 1e30}
}

proc mean_register_arrival {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[get_property [get_property $pin instance] is_macro]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![finite $arrival]} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    return [expr {$sum / max($count, 1)}]
}

# SRAMs whose clock pins lie within reach of each other share a buffer, placed among their
# pins. These buffers hang on a root buffer of their own at the clock pin, so their clock
# skips the register tree and adds one pin to the port's load.
proc feed_sram_clocks {srams source buffer reach_um} {
    set port [[block] findBTerm core_clk]
    set root [odb::dbInst_create [block] [[ord::get_db] findMaster $buffer] sram_clock_root_buffer]
    set feed [odb::dbNet_create [block] sram_clock_root]
    $feed setSigType CLOCK
    [$root findITerm A] connect $source
    [$root findITerm Y] connect $feed
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    $root setLocation [$pin_box xMin] [expr {[$pin_box yMin] - [dbu 2.0]}]
    $root setPlacementStatus PLACED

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

    set master [[ord::get_db] findMaster $buffer]
    set number 0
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
}

proc report_sram_clocks {srams} {
    set mean [mean_register_arrival]
    foreach sram $srams {
        set arrival [get_property [get_pins [$sram getName]/clk] arrival_max_rise]
        puts [format "clock: %s clock at %.1f ps, %.1f ps ahead of the registers' mean" [$sram getName] $arrival [expr {$mean - $arrival}]]
    }
}

# Instances that hold repair has added, by their names.
proc hold_buffers {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[string match -nocase hold* [lindex [split [$inst getName] /] end]]} {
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
        if {[string match -nocase hold* [lindex [split [$inst getName] /] end]]} {
            set hold [expr {$hold + $area}]
        }
    }
    return [expr {100.0 * $hold / max($all, 1e-9)}]
}
