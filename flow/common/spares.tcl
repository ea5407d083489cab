# SPARE CELLS
# Groups of unused cells for a later metal-only fix. They are placed and fixed before global
# placement, inputs tied, outputs open, off the scan chains, and marked do-not-touch so that
# no repair resizes, buffers or removes them.
source flow/common/spare_group.tcl

# Flip-flops and clock gates take the second TIELO with their clock, enable and scan pins;
# NAND, AOI and OAI gates the TIEHI; the rest the first TIELO.
proc spare_tie {cell} {
    if {[regexp {^(SDFH|ICG)} $cell]} { return seq }
    if {[regexp {^(NAND|AOI|OAI)} $cell]} { return hi }
    return lo
}

# Rectangles, in um, that a group's anchor keeps clear of: every macro or hardened block
# grown by the margin, every hard blockage, and the soft ones too unless told otherwise.
proc spare_obstacles {margin {avoid_soft 1}} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend found [list [expr {[microns [$box xMin]] - $margin}] [expr {[microns [$box yMin]] - $margin}] \
                [expr {[microns [$box xMax]] + $margin}] [expr {[microns [$box yMax]] + $margin}]]
        }
    }
    foreach blockage [[block] getBlockages] {
        if {[$blockage isSoft] && !$avoid_soft} continue
        set box [$blockage getBBox]
        lappend found [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
    return $found
}

proc spare_inside {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# One anchor for each cell of a grid of about the pitch over the rectangle, in um: the free
# point nearest the centre of the cell's free part. A cell with under 3% free gets none.
proc spare_anchors {x0 y0 x1 y1 pitch obstacles} {
    set columns [expr {max(1, round(($x1 - $x0) / $pitch))}]
    set rows [expr {max(1, round(($y1 - $y0) / $pitch))}]
    set dx [expr {($x1 - $x0) / $columns}]
    set dy [expr {($y1 - $y0) / $rows}]
    set anchors {}
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set free {}
            set sum_x 0.0
            set sum_y 0.0
            for {set y [expr {$y0 + $row * $dy + 0.5}]} {$y < $y0 + ($row + 1) * $dy} {set y [expr {$y + 1.0}]} {
                for {set x [expr {$x0 + $column * $dx + 0.5}]} {$x < $x0 + ($column + 1) * $dx} {set x [expr {$x + 1.0}]} {
                    if {![spare_inside $x $y $obstacles]} {
                        lappend free [list $x $y]
                        set sum_x [expr {$sum_x + $x}]
                        set sum_y [expr {$sum_y + $y}]
                    }
                }
            }
            if {[llength $free] < 0.03 * $dx * $dy} continue
            set mean_x [expr {$sum_x / [llength $free]}]
            set mean_y [expr {$sum_y / [llength $free]}]
            set best ""
            foreach point $free {
                lassign $point x y
                set distance [expr {($x - $mean_x) ** 2 + ($y - $mean_y) ** 2}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $point
                    set best_distance $distance
                }
            }
            lappend anchors $best
        }
    }
    return $anchors
}

# The group's cells in three rows of about equal width, widest first.
proc spare_rows {} {
    global spare_group spare_cell_suffix
    set cells {}
    foreach {cell count} $spare_group {
        set master [[ord::get_db] findMaster $cell$spare_cell_suffix]
        if {$master eq "NULL"} {
            error "spares: no cell $cell$spare_cell_suffix"
        }
        for {set copy 0} {$copy < $count} {incr copy} {
            lappend cells [list $cell $copy $master [$master getWidth]]
        }
    }
    set rows {{} {} {}}
    set widths {0 0 0}
    foreach cell [lsort -integer -decreasing -index 3 $cells] {
        set row [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
        lset rows $row [concat [lindex $rows $row] [list $cell]]
        lset widths $row [expr {[lindex $widths $row] + [lindex $cell 3]}]
    }
    return [list $rows $widths]
}

# Rows by height, and what is already placed in them, in database units.
proc spare_row_map {avoid_soft} {
    global spare_rows_at spare_taken spare_blocked
    array unset spare_rows_at
    array unset spare_taken
    foreach row [[block] getRows] {
        lassign [$row getOrigin] x y
        set site [[$row getSite] getWidth]
        lappend spare_rows_at($y) [list $x [expr {$x + [$row getSiteCount] * $site}] [$row getOrient] $site]
    }
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        lappend spare_taken([$box yMin]) [list [$box xMin] [$box xMax]]
    }
    set spare_blocked {}
    foreach blockage [[block] getBlockages] {
        if {[$blockage isSoft] && !$avoid_soft} continue
        set box [$blockage getBBox]
        lappend spare_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Whether [x0, x1] lies in one row at height y, free of placed cells and blockages.
proc spare_fits {y x0 x1 height} {
    global spare_rows_at spare_taken spare_blocked
    if {![info exists spare_rows_at($y)]} { return "" }
    set orient ""
    foreach segment $spare_rows_at($y) {
        lassign $segment low high row_orient site
        if {$x0 >= $low && $x1 <= $high && ($x0 - $low) % $site == 0} {
            set orient $row_orient
        }
    }
    if {$orient eq ""} { return "" }
    if {[info exists spare_taken($y)]} {
        foreach taken $spare_taken($y) {
            if {$x0 < [lindex $taken 1] && $x1 > [lindex $taken 0]} { return "" }
        }
    }
    foreach box $spare_blocked {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y < $by1 && $y + $height > $by0} { return "" }
    }
    return $orient
}

# Places every group at the legal spot nearest its anchor, within about 8 um, and ties it.
proc place_spare_groups {anchors {avoid_soft 1}} {
    global spare_prefix spare_rows_at
    spare_row_map $avoid_soft
    lassign [spare_rows] rows widths
    set heights [lsort -integer [array names spare_rows_at]]
    set height [expr {[lindex $heights 1] - [lindex $heights 0]}]
    set site 54
    set group_width [tcl::mathfunc::max {*}$widths]
    set placed 0
    set cells 0
    set members {}
    set area 0.0
    foreach anchor $anchors {
        lassign $anchor ax ay
        set base [lsearch -sorted -integer -bisect $heights [expr {[dbu $ay] - $height * 3 / 2}]]
        set spot ""
        for {set step 0} {$step <= 60 && $spot eq ""} {incr step} {
            set row_index [expr {$base + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
            if {$row_index < 0 || $row_index + 2 >= [llength $heights]} continue
            set ys [lrange $heights $row_index [expr {$row_index + 2}]]
            if {[lindex $ys 2] - [lindex $ys 0] != 2 * $height} continue
            for {set shift 0} {$shift <= 80 && $spot eq ""} {incr shift} {
                set offset [expr {($shift % 2 ? ($shift + 1) / 2 : -$shift / 2) * 4 * $site}]
                set x [expr {(([dbu $ax] - $group_width / 2 + $offset) / $site) * $site}]
                set orients {}
                foreach y $ys width $widths {
                    set orient [spare_fits $y $x [expr {$x + $width}] $height]
                    if {$orient eq ""} break
                    lappend orients $orient
                }
                if {[llength $orients] == 3} {
                    set spot [list $x $ys $orients]
                }
            }
        }
        if {$spot eq ""} {
            error [format "spares: no room for a group within 8 um of (%.1f, %.1f)" $ax $ay]
        }
        lassign $spot x ys orients
        set group [format "%sg%03d" $spare_prefix $placed]
        set ties {}
        foreach tie {lo seq hi} master {TIELOx1 TIELOx1 TIEHIx1} {
            dict set ties $tie [odb::dbNet_create [block] ${group}_tie_$tie]
        }
        set tie_cells {lo {TIELOx1 0} seq {TIELOx1 1} hi {TIEHIx1 0}}
        foreach row $rows y $ys orient $orients {
            set cursor $x
            foreach cell $row {
                lassign $cell name copy master width
                set inst [odb::dbInst_create [block] $master ${group}_[string tolower $name]_$copy]
                $inst setOrient $orient
                $inst setLocation $cursor $y
                $inst setPlacementStatus FIRM
                lappend members $inst
                set ::spare_taken($y) [concat [expr {[info exists ::spare_taken($y)] ? $::spare_taken($y) : {}}] \
                    [list [list $cursor [expr {$cursor + $width}]]]]
                set cursor [expr {$cursor + $width}]
                incr cells
                set area [expr {$area + [microns $width] * [microns [$master getHeight]]}]
                dict for {tie spec} $tie_cells {
                    if {$spec eq [list $name $copy]} {
                        [$inst findITerm [expr {$name eq "TIEHIx1" ? "H" : "L"}]] connect [dict get $ties $tie]
                    }
                }
                if {[regexp {^TIE} $name]} continue
                foreach term [$master getMTerms] {
                    if {[$term getIoType] eq "INPUT" && [$term getSigType] in {SIGNAL CLOCK}} {
                        [$inst findITerm [$term getName]] connect [dict get $ties [spare_tie $name]]
                    }
                }
            }
        }
        incr placed
    }
    # Supplies first: a do-not-touch instance takes no new connection.
    global_connect
    foreach inst $members {
        $inst setDoNotTouch 1
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                $net setDoNotTouch 1
            }
        }
    }
    return [list $placed $cells $area]
}
