source flow/rob_top/setup.tcl
read_stage 3_place
read_constraints func

# GEOMETRY
# The spine lies between the west and the east column of slices, the channel between the
# two rows. Every tap and leg is found from the slices' clock pins.
set slices [insts_of_master rob_slice]
set die [[block] getDieArea]
set die_middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set spine_west [$die xMin]
set spine_east [$die xMax]
set channel_low [$die yMin]
set channel_high [$die yMax]
set die_middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach slice $slices {
    set box [$slice getBBox]
    if {[$box xMax] <= $die_middle_x} {
        set spine_west [expr {max($spine_west, [$box xMax])}]
    } else {
        set spine_east [expr {min($spine_east, [$box xMin])}]
    }
    if {[$box yMax] <= $die_middle_y} {
        set channel_low [expr {max($channel_low, [$box yMax])}]
    } else {
        set channel_high [expr {min($channel_high, [$box yMin])}]
    }
}
set spine_x [expr {($spine_west + $spine_east) / 2}]
# The fifth tap's branch leaves the trunk on its north half, whose end then carries one
# more leg buffer and wire. The root stands north of the channel's centre by the length
# that balances the two halves: at global route the north legs were 5 ps late without it,
# and the trunk's wire adds about 0.24 ps per um on each half. With the trunk kept clear
# of its neighbours, the extracted north taps came 3.0 ps late at 10 um (top run 71) and
# 3.5 ps early at 16 um (top run 72).
set root_shift [dbu 13.0]
set root_y [expr {($channel_low + $channel_high) / 2 + $root_shift}]

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# CELLS
# The feed and the root buffer are BUFx24: under the crosstalk bound (coupling doubled at SS)
# a BUFx16f on the trunk moved every tap later by 10.0 to 15.9 ps (top run 78).
set root_cell BUFx24_ASAP7_75t_L
set leg_cell BUFx12f_ASAP7_75t_L
set site_width [dbu 0.054]
set row_height [dbu 0.27]

# The place nearest (x, y) in its row that is clear of macros and their 2 um halo.
set halo [dbu 2.0]
set blocked {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
proc clear_spot {x y width} {
    global blocked site_width row_height
    set x [expr {round($x / double($site_width)) * $site_width}]
    set y [expr {round(($y - [dbu 0.27]) / double($row_height)) * $row_height + [dbu 0.27]}]
    for {set step 0} {$step < 1000} {incr step} {
        foreach candidate [list [expr {$x + $step * $site_width}] [expr {$x - $step * $site_width}]] {
            set free 1
            foreach box $blocked {
                lassign $box x0 y0 x1 y1
                if {$candidate + $width > $x0 && $candidate < $x1 && $y + $row_height > $y0 && $y < $y1} {
                    set free 0
                    break
                }
            }
            if {$free} {
                return [list $candidate $y]
            }
        }
    }
    error "htree: no free row near [microns $x] [microns $y]"
}

proc add_buffer {name cell x y} {
    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create [block] $master $name]
    lassign [clear_spot [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}] [$master getWidth]] left bottom
    $inst setOrient R0
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    return $inst
}

# FEED AND ROOT
# A buffer at the core_clk pin drives the wire down the spine to the root buffer, which
# stands at the centre of the spine, where the channel crosses it, or at the nearest row
# clear of the table macros.
set port [[block] findBTerm core_clk]
set clock_net [$port getNet]
set sinks [$clock_net getITerms]
foreach pin $sinks {
    $pin disconnect
}
set port_box [$port getBBox]
set feed_buffer [add_buffer htree_feed_buffer $root_cell [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {[$port_box yMin] - [dbu 1.0]}]]
[$feed_buffer findITerm A] connect $clock_net
set feed [odb::dbNet_create [block] htree_feed]
$feed setSigType CLOCK
[$feed_buffer findITerm Y] connect $feed
set root [add_buffer htree_root $root_cell $spine_x $root_y]
lassign [pin_centre [$root findITerm Y]] root_x root_pin_y
[$root findITerm A] connect $feed
set trunk [odb::dbNet_create [block] htree_trunk]
$trunk setSigType CLOCK
[$root findITerm Y] connect $trunk

# TRUNK ENDS AND LEGS
# The trunk runs north and south in the spine to the height of each row's clock pins. There
# a pair of leg buffers, one for each side, drives the legs on the reserved M6 tracks.
set legs {}
set leg_offset [dbu 1.5]
foreach slice $slices {
    set pin [$slice findITerm core_clk]
    lassign [pin_centre $pin] pin_x pin_y
    set side [expr {$pin_x < $spine_x ? -1 : 1}]
    set name [$slice getName]
    set buffer [add_buffer htree_leg_$name $leg_cell [expr {$spine_x + $side * $leg_offset}] $pin_y]
    [$buffer findITerm A] connect $trunk
    set leg [odb::dbNet_create [block] htree_tap_$name]
    $leg setSigType CLOCK
    [$buffer findITerm Y] connect $leg
    $pin connect $leg
    lassign [pin_centre [$buffer findITerm Y]] buffer_x buffer_y
    dict set legs $name [expr {abs($pin_x - $buffer_x) + abs($pin_y - $buffer_y)}]
    dict set trunks $name [expr {abs($buffer_x - $root_x) + abs($buffer_y - $root_pin_y)}]
}
set leg_length [tcl::mathfunc::max {*}[dict values $legs]]

# TOP TAP
# The fifth tap matches the slice taps with the same leg buffer and wire of the same length.
# Its leg buffer stands one trunk length north of the root beside the table macros, and its
# leg runs back south to the tap point, where the top's own tree begins. As a slice's leg
# ends on the slice's clock pin, whose net inside the slice leads to the slice's root
# buffers, the fifth leg ends on the root buffers of the top's tree, which the clock stage
# builds round the tap point. Until then every other sink of core_clk, the top's registers,
# clock gates and table macros, hangs on the leg, and the tap point is kept in the database.
# Its trunk is as long as those of the north legs, whose half it shares.
set north_trunks {}
foreach slice $slices {
    if {[[$slice getBBox] yMin] >= $channel_high} {
        lappend north_trunks [dict get $trunks [$slice getName]]
    }
}
set trunk_length [expr {[tcl::mathop::+ {*}$north_trunks] / [llength $north_trunks]}]
set top_leg_x [expr {$root_x + [dbu 3.0]}]
set top_leg_y [expr {$root_pin_y + $trunk_length - abs($top_leg_x - $root_x)}]
# Its wire keeps one free track on each side in the route stage, which takes away the load
# of the signal neighbours that its slice twins do not have. A slice's tap is the input of
# its root buffer at the clock pin (release 1.5), and a BUFx12f, as on the slice legs,
# brings the fifth tap nearest them; a BUFx10 left it 4.5 ps late at SS.
set top_leg_cell BUFx12f_ASAP7_75t_L
set top_leg [add_buffer htree_leg_top $top_leg_cell $top_leg_x $top_leg_y]
[$top_leg findITerm A] connect $trunk
set top_tap_net [odb::dbNet_create [block] htree_tap_top]
$top_tap_net setSigType CLOCK
[$top_leg findITerm Y] connect $top_tap_net
lassign [pin_centre [$top_leg findITerm Y]] top_leg_x top_leg_y
set tap_x [expr {$top_leg_x + [dbu 3.0]}]
set tap_y [expr {$top_leg_y - $leg_length + [dbu 3.0]}]
odb::dbIntProperty_create [block] top_tap_x $tap_x
odb::dbIntProperty_create [block] top_tap_y $tap_y
foreach pin $sinks {
    if {[[[$pin getInst] getMaster] getName] ne "rob_slice"} {
        $pin connect $top_tap_net
    }
}
global_connect

# LEGALIZATION
# The tree's cells are legalized with the rest, then keep their places from here on.
set tree_cells [concat [list $feed_buffer $root $top_leg] [lmap name [dict keys $legs] {[block] findInst htree_leg_$name}]]
detailed_placement
foreach inst $tree_cells {
    $inst setPlacementStatus FIRM
}
set tree_nets [list $feed $trunk $top_tap_net {*}[lmap name [dict keys $legs] {[block] findNet htree_tap_$name}]]
set_dont_touch [lmap net $tree_nets {$net getName}]
set_dont_touch [lmap inst $tree_cells {$inst getName}]
check_placement

# SUMMARY
lassign [pin_centre [$top_leg findITerm Y]] top_leg_x top_leg_y
dict set legs top [expr {abs($tap_x - $top_leg_x) + abs($tap_y - $top_leg_y)}]
dict set trunks top [expr {abs($top_leg_x - $root_x) + abs($top_leg_y - $root_pin_y)}]
puts [format "htree: root at %.2f %.2f um, top tap point at %.2f %.2f um" \
    [microns $root_x] [microns $root_pin_y] [microns $tap_x] [microns $tap_y]]
foreach name [dict keys $legs] {
    puts [format "htree: tap %-8s trunk %6.2f um, leg %6.2f um" $name [microns [dict get $trunks $name]] [microns [dict get $legs $name]]]
}
save_stage 4_1_htree
