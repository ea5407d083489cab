source flow/rob_top/setup.tcl
read_netlist $build/1_synth.v
set synthesized [cell_names]
record_entry "synthesis|netlist|[llength [lmap inst [[block] getInsts] {expr {[[$inst getMaster] isBlock] ? [continue] : $inst}}]]|0"
# Tool settings that the database keeps for the later stages.
run_hook rob_top/settings
read_constraints func

# OUTLINE
# The four slices stand 2x2 around a vertical spine, with one channel between the rows.
# The spine holds all top logic and the table macros at 60%, so its width follows the
# synthesized area, with each flip-flop counted as its scan twin. The outline was released
# with the pins at a spine of 41.472 um, so a smaller netlist keeps that width.
set slices [insts_of_master rob_slice]
set tables [insts_of_master fakeregfile_128x64]
if {[llength $slices] != 4 || [llength $tables] != 4} {
    error "floorplan: expected 4 slices and 4 table macros, found [llength $slices] and [llength $tables]"
}
set slice_width [microns [[[lindex $slices 0] getMaster] getWidth]]
set slice_height [microns [[[lindex $slices 0] getMaster] getHeight]]

# A channel of 8.64 um keeps the slices' rows, M4 tracks and M6 reservations in step.
set channel 8.64
set height [expr {2 * $slice_height + $channel}]
set spine_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "rob_slice"} continue
    if {[regexp {^DFFHQNx(\d)_(\w+)$} [$master getName] -> size kind]} {
        set master [[ord::get_db] findMaster SDFHx${size}_$kind]
    }
    set spine_area [expr {$spine_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set spine_utilization 0.60
set spine [expr {max(41.472, ceil($spine_area / $spine_utilization / $height / 1.728) * 1.728)}]
set width [format %.3f [expr {2 * $slice_width + $spine}]]
set height [format %.3f $height]
set spine_west $slice_width
set spine_east [expr {$slice_width + $spine}]
set core "0 0.27 $width [expr {$height - 0.27}]"
initialize_floorplan -die_area "0 0 $width $height" -core_area $core -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "floorplan: spine %.1f um2 in %.3f um, die %s x %s um, aspect %.3f" $spine_area $spine $width $height [expr {$width / $height}]]

# SLICES
# u_slice0 and u_slice2 stand R0 in the west column, u_slice1 and u_slice3 are mirrored
# in the east column, so that every slice's port edge faces the spine.
set north [expr {$slice_height + $channel}]
set places [list 0 $north R0  $spine_east $north MY  0 0 R0  $spine_east 0 MY]
foreach slice $slices {x y orient} $places {
    $slice setOrient $orient
    $slice setLocation [dbu $x] [dbu $y]
    $slice setPlacementStatus FIRM
}

# TABLE MACROS
# The four table macros stand in one column at the middle of the spine: the address side
# faces west toward the request ingress, the translation side east toward completions,
# merge and issue.
set table_width [microns [[[lindex $tables 0] getMaster] getWidth]]
set table_height [microns [[[lindex $tables 0] getMaster] getHeight]]
set table_x [expr {round(($spine_west + $spine_east - $table_width) / 2 / 0.054) * 0.054}]
set table_y [expr {floor(($height / 2 - 2 * $table_height) / 0.048) * 0.048}]
foreach table $tables {
    set orient [expr {[string match *u_translation* [$table getName]] ? "MY" : "R0"}]
    place_macro -macro_name [$table getName] -location "$table_x $table_y" -orientation $orient -exact
    $table setPlacementStatus FIRM
    set table_y [expr {$table_y + $table_height}]
}

# Each macro has 210 pins on one long edge, every third M4 track. Cells that abut that
# edge leave the router too few tracks to bring the pins out, so a strip along it stays
# free of cells.
set pin_strip 2.0
set column_low [expr {$table_y - 4 * $table_height}]
create_blockage -region "[expr {$table_x - $pin_strip}] $column_low $table_x $table_y"
create_blockage -region "[expr {$table_x + $table_width}] $column_low [expr {$table_x + $table_width + $pin_strip}] $table_y"

# ROWS AND TAPS
set halo 2.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# CHANNEL
# The channel between the slice rows carries wires and their repeaters, not logic.
set channel_low [expr {$slice_height}]
set channel_high [expr {$slice_height + $channel}]
foreach {x0 x1} [list 0 $spine_west $spine_east $width] {
    create_blockage -region "$x0 $channel_low $x1 $channel_high" -soft
}

# SPARE CELLS
# Groups stand on a grid of 24 um along the spine, of 20 um north of the table column,
# where the control port and the register block go, and of 40 um along the channel among
# its port registers, each at least 4 um clear of a slice or a table macro. The strips
# beside the table column carry the macros' pin wiring and the spine's traffic past the
# column, so each takes three groups alone.
source flow/common/spares.tcl
set spare_keep_out [spare_obstacles [expr {$halo + 2.0}] 0]
# The H-tree's leg buffers stand in the spine at the height of the slices' clock pins, and
# the trunk comes down to them there, so no group stands within 6 um of those rows.
foreach slice $slices {
    set box [[$slice findITerm core_clk] getBBox]
    set leg_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend spare_keep_out [list $spine_west [expr {$leg_y - 6.0}] $spine_east [expr {$leg_y + 6.0}]]
}
set spare_control [list $spine_west [expr {$table_y + $halo}] $spine_east [expr {$height - 0.27}]]
set spare_strips [list [list $spine_west $column_low $table_x $table_y] \
    [list [expr {$table_x + $table_width}] $column_low $spine_east $table_y]]
set spare_anchors [spare_anchors {*}$spare_control 20 $spare_keep_out]
lappend spare_anchors {*}[spare_anchors $spine_west 0.27 $spine_east [expr {$height - 0.27}] 24 \
    [concat $spare_keep_out [list $spare_control] $spare_strips]]
foreach strip $spare_strips {
    lappend spare_anchors {*}[spare_anchors {*}$strip [expr {($table_y - $column_low) / 3}] $spare_keep_out]
}
foreach {x0 x1} [list 0 $spine_west $spine_east $width] {
    lappend spare_anchors {*}[spare_anchors $x0 $channel_low $x1 $channel_high 40 $spare_keep_out]
}
lassign [place_spare_groups $spare_anchors 0] spare_groups spare_cells spare_area
puts [format "floorplan: %d spare groups, %d cells, %.1f um2, %.2f%% of the cells' area" \
    $spare_groups $spare_cells $spare_area [expr {100.0 * $spare_area / ($spine_area - 4 * $table_width * $table_height)}]]

# PINS
# Requests enter on the west edge and completions, invalidations, re-requests and issue
# leave on the east edge, on the M6 tracks that the slices keep free and on every other M6
# track of the channel, nearest the channel first, so that their wires cross the slices
# straight to the spine. The control port and the clocks stand on the north edge of the
# spine, scan on its south edge.
set m6_pitch 0.064
set m6_offset 0.016
set pin_length 0.5

# The centre of every gap of one M6 track (0.096 um with its spacing) in a slice's abstract.
proc open_tracks {slice} {
    set bands {}
    foreach box [[$slice getMaster] getObstructions] {
        if {[[$box getTechLayer] getName] eq "M6"} {
            lappend bands [list [$box yMin] [$box yMax]]
        }
    }
    set bottom [[$slice getBBox] yMin]
    set found {}
    set previous ""
    foreach band [lsort -integer -index 0 $bands] {
        if {$previous ne "" && [lindex $band 0] - $previous == [dbu 0.096]} {
            lappend found [microns [expr {$bottom + $previous + [dbu 0.048]}]]
        }
        set previous [lindex $band 1]
    }
    return $found
}

set middle [expr {$height / 2}]
set channel_tracks {}
for {set y [expr {$m6_offset + ceil(($channel_low + 0.2 - $m6_offset) / $m6_pitch) * $m6_pitch}]} {$y < $channel_high - 0.2} {set y [expr {$y + 2 * $m6_pitch}]} {
    lappend channel_tracks $y
}
set west_tracks [concat [open_tracks [lindex $slices 0]] [open_tracks [lindex $slices 2]] $channel_tracks]
set east_tracks [concat [open_tracks [lindex $slices 1]] [open_tracks [lindex $slices 3]] $channel_tracks]

proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach term [[block] getBTerms] {
            if {[string match $pattern [$term getName]] && [$term getName] ni $names} {
                lappend names [$term getName]
            }
        }
    }
    return $names
}

proc place_on_tracks {ports tracks x} {
    global middle pin_length
    set nearest [lrange [lsort -real -command {apply {{a b} {
        expr {abs($a - $::middle) < abs($b - $::middle) ? -1 : 1}
    }}} $tracks] 0 [expr {[llength $ports] - 1}]]
    if {[llength $nearest] < [llength $ports]} {
        error "floorplan: [llength $ports] pins for [llength $nearest] open M6 tracks"
    }
    foreach port $ports y [lsort -real -decreasing $nearest] {
        place_pin -pin_name $port -layer M6 -location "$x $y" -pin_size "$pin_length 0.032"
    }
}

set west_ports [ports_matching {req_valid req_data* req_ready}]
set east_ports [ports_matching {cpl_valid cpl_data* inv_valid inv_data* inv_ready inv_done iss_valid iss_data* iss_credit iss_open rrq_valid rrq_data* rrq_credit rrq_open}]
place_on_tracks $west_ports $west_tracks [expr {$pin_length / 2}]
place_on_tracks $east_ports $east_tracks [expr {$width - $pin_length / 2}]

# POWER
# The grid comes before the north and south pins, which must keep clear of its straps.
source flow/rob_top/pdn.tcl

# NORTH AND SOUTH PINS
# The clock, reset, control port and scan pins stand where release 1.0 had them, so that
# the hand-off's pins stay as released. The pin placer had put them by the netlist, which
# changes with the slices' views: in release 1.1's first run 88 of them moved, by up to
# 11 um.
source flow/rob_top/released_pins.tcl
set tech [[ord::get_db] getTech]
foreach row $released_pins {
    lassign $row name layer x0 y0 x1 y1
    set term [[block] findBTerm $name]
    if {$term eq "NULL" || [llength [$term getBPins]]} {
        error "floorplan: released pin $name is not a free port of this netlist"
    }
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin [$tech findLayer $layer] [dbu [expr {$x0 / 1000.0}]] [dbu [expr {$y0 / 1000.0}]] \
        [dbu [expr {$x1 / 1000.0}]] [dbu [expr {$y1 / 1000.0}]]
    $pin setPlacementStatus PLACED
}
foreach term [[block] getBTerms] {
    if {![llength [$term getBPins]] && [$term getSigType] ni {POWER GROUND}} {
        error "floorplan: port [$term getName] has no pin"
    }
}

# The M5 and M7 straps run to the die's north and south edges. A pin beside one was left
# shorted to it by the router, so the centre of each of these pins keeps 0.2 um from every
# strap end.
set keep_clear [dbu 0.2]
set die_top [[[block] getDieArea] yMax]
foreach net {VDD VSS} {
    foreach wire [[[block] findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ni {M5 M7}} continue
            if {[$box yMax] < $die_top - [dbu 1.0] && [$box yMin] > [dbu 1.0]} continue
            foreach row $released_pins {
                set term [[block] findBTerm [lindex $row 0]]
                foreach pin [$term getBPins] {
                    foreach shape [$pin getBoxes] {
                        set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
                        if {$centre > [$box xMin] - $keep_clear && $centre < [$box xMax] + $keep_clear
                                && [$shape yMax] > [$box yMin] && [$shape yMin] < [$box yMax]} {
                            error "floorplan: pin [$term getName] stands within 0.2 um of a strap end"
                        }
                    }
                }
            }
        }
    }
}

# SCAN
source flow/common/scan_swap.tcl

save_stage 2_floorplan
