source flow/rob_slice/setup.tcl
read_netlist $build/1_synth.v
set synthesized [cell_names]
record_entry "synthesis|netlist|[llength [lmap inst [[block] getInsts] {expr {[[$inst getMaster] isBlock] ? [continue] : $inst}}]]|0"
read_constraints func

# OUTLINE
# Cells and macros together fill 54% of the core. Each flip-flop counts as the scan
# flip-flop that it becomes at the end of this step.
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_(\w+)$} [$master getName] -> size kind]} {
        set master [[ord::get_db] findMaster SDFHx${size}_$kind]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization 0.54
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# Height steps of 8.64 um keep rows (0.27 um), M4 tracks and the M6 reservation (0.192 um)
# in step wherever the top puts a slice. Width steps of 1.728 um do the same for sites and
# the M5 and M7 tracks, also in the mirrored copies.
set height [expr {round(sqrt($core_area) / 8.64) * 8.64}]
set width [expr {ceil($core_area / $height / 1.728) * 1.728}]
set width [format %.3f $width]
set height [format %.3f $height]
# The core stays one row inside the die at the bottom and top, so that the outer rails get
# their vias.
set core "0 0.27 $width [expr {$height - 0.27}]"
initialize_floorplan -die_area "0 0 $width $height" -core_area $core -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2, macros %.1f um2, outline %s x %s um" $cell_area $macro_area $width $height]

# ENTRY BANKS
# Two facing pairs stand against the north and east edges. In each pair the MY bank has its
# pins on its east side and the R0 bank on its west side, across a shared pin channel that
# opens south toward the release mux and the port registers.
set banks [insts_of_master fakeram_256x128]
set links [insts_of_master fakeram7_256x32]
if {[llength $banks] != 4 || [llength $links] != 4} {
    error "floorplan: expected 4 entry banks and 4 link macros, found [llength $banks] and [llength $links]"
}
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set channel 10.8
# Bank origins on the 0.048 um grid put the bank pins on M4 tracks.
set bank_y [expr {floor(($height - 0.27 - $bank_height) / 0.048) * 0.048}]
set east $width
set mouths {}
foreach {west_bank east_bank} $banks {
    set x [expr {$east - $bank_width}]
    place_macro -macro_name [$east_bank getName] -location "$x $bank_y" -orientation R0 -exact
    lappend mouths [expr {$x - $channel}] $x $bank_y
    set x [expr {$x - $channel - $bank_width}]
    place_macro -macro_name [$west_bank getName] -location "$x $bank_y" -orientation MY -exact
    set east $x
}
set bank_row_west $east

# LINK STORE
# The four link macros form one block on the west edge, two MY and two R0 facing each other
# across one pin channel, beside the stream table in the middle of the slice. Centred
# vertically, they leave rows of 25 um and more above and below, which keep their taps.
set link_width [microns [[[lindex $links 0] getMaster] getWidth]]
set link_height [microns [[[lindex $links 0] getMaster] getHeight]]
# A link macro's lowest pin lies 48 nm above its edge, inside the 72 nm that M4 keeps from
# the wide obstruction of a macro abutting below, so the two rows stand 0.144 um apart.
set link_gap 0.144
set link_y [expr {floor(($height - 2 * $link_height - $link_gap) / 2 / 0.048) * 0.048}]
lappend mouths $link_width [expr {$link_width + $channel}] $link_y
foreach {left right} $links {
    place_macro -macro_name [$left getName] -location "0 $link_y" -orientation MY -exact
    place_macro -macro_name [$right getName] -location "[expr {$link_width + $channel}] $link_y" -orientation R0 -exact
    set link_y [expr {$link_y + $link_height + $link_gap}]
}
set link_y [expr {$link_y - $link_gap}]
lappend mouths $link_width [expr {$link_width + $channel}] $link_y
set link_east [expr {2 * $link_width + $channel}]
if {$bank_row_west - $link_east < 14} {
    error "floorplan: [format %.1f [expr {$bank_row_west - $link_east}]] um between link block and bank row leaves rows without taps"
}
foreach inst [concat $banks $links] {
    $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
# Rows stop 2 um short of every macro. Taps every 25 um keep each cell within 30 um of one.
set halo 2.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# CHANNEL MOUTHS
# Every pin's wire leaves its channel through an open end, and the placer packs cells right
# there. Soft blockages keep 5 um on either side of each mouth for wires and repeaters.
foreach {x0 x1 y} $mouths {
    create_blockage -region "$x0 [expr {max(0.27, $y - 5)}] $x1 [expr {min($height - 0.27, $y + 5)}]" -soft
}

# SPARE CELLS
# Groups stand on a grid of 22 um where the control logic goes, south of the bank row and
# in the column between the link block and the bank row, and of 30 um elsewhere, each at
# least 4 um clear of a macro and off the channel mouths.
source flow/common/spares.tcl
set spare_control [list \
    [list [expr {$link_east + $halo}] 0.27 $width [expr {$bank_y - $halo}]] \
    [list [expr {$link_east + $halo}] [expr {$bank_y - $halo}] [expr {$bank_row_west - $halo}] [expr {$height - 0.27}]]]
set spare_keep_out [spare_obstacles [expr {$halo + 2.0}]]
set spare_anchors {}
foreach box $spare_control {
    lappend spare_anchors {*}[spare_anchors {*}$box 22 $spare_keep_out]
}
lappend spare_anchors {*}[spare_anchors 0 0.27 $width [expr {$height - 0.27}] 30 [concat $spare_keep_out $spare_control]]

# The SRAM pin channels carry the macros' pin wiring, so each takes one group alone, among
# the registers near its open end: 22 um into a bank channel, and halfway along the link
# channel, which is open at both ends.
lassign [lrange $mouths 6 end] link_x0 link_x1 link_low - - link_high
set spare_channels [list \
    [list {*}[lrange $mouths 0 1] $bank_y $height [expr {$bank_y + 22}]] \
    [list {*}[lrange $mouths 3 4] $bank_y $height [expr {$bank_y + 22}]] \
    [list $link_x0 $link_x1 $link_low $link_high [expr {($link_low + $link_high) / 2}]]]
set spare_anchors [lmap anchor $spare_anchors {
    lassign $anchor x y
    set inside 0
    foreach channel $spare_channels {
        lassign $channel x0 x1 y0 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set inside 1
        }
    }
    expr {$inside ? [continue] : $anchor}
}]
foreach channel $spare_channels {
    lassign $channel x0 x1 - - y
    lappend spare_anchors [list [expr {($x0 + $x1) / 2}] $y]
}
lassign [place_spare_groups $spare_anchors] spare_groups spare_cells spare_area
puts [format "floorplan: %d spare groups, %d cells, %.1f um2, %.2f%% of the cells' area" \
    $spare_groups $spare_cells $spare_area [expr {100.0 * $spare_area / $cell_area}]]

# RESERVED M6 TRACKS
# The top routes on every third M6 track across the slice. Supply straps come in VDD and VSS
# pairs every 84 tracks (5.376 um, a multiple of 0.192 um), six tracks apart, with VDD on a
# track one above a reserved one, so that each pair covers 4 reserved tracks and the other
# 24 of each 28 stay free.
set m6_pitch 0.064
set m6_offset 0.016
set strap_period 84
set strap_first 10
set m6_tracks [expr {int(($height - $m6_offset) / $m6_pitch) + 1}]
set reserved {}
set covered 0
for {set track 0} {$track < $m6_tracks} {incr track 3} {
    set phase [expr {($track - $strap_first) % $strap_period}]
    if {$phase >= $strap_period - 3 || $phase <= 9} {
        incr covered
        continue
    }
    lappend reserved $track
}
puts "floorplan: [llength $reserved] of [expr {[llength $reserved] + $covered}] reserved M6 tracks stay free for the top"

# CLOCK AND PORTS
# core_clk stands on the reserved M6 track nearest the centre, where the top's H-tree leg
# ends. Every other port faces the spine on the east edge, below the bank row.
set clock_track [lindex $reserved [lsearch -sorted -integer -bisect $reserved [expr {int(($height / 2 - $m6_offset) / $m6_pitch)}]]]
set clock_y [expr {$m6_offset + $clock_track * $m6_pitch}]
set clock_x [expr {round($width / 2 / 0.048) * 0.048}]
set clock_length 0.8
place_pin -pin_name core_clk -layer M6 -location "$clock_x $clock_y" -pin_size "$clock_length 0.032"

set layer [[[ord::get_db] getTech] findLayer M6]
foreach track $reserved {
    set y [dbu [expr {$m6_offset + $track * $m6_pitch}]]
    set low [expr {$y - [dbu 0.016]}]
    set high [expr {$y + [dbu 0.016]}]
    if {$track == $clock_track} {
        # The slice reaches its clock pin from below, so the reservation stops short of it.
        set gap [dbu [expr {$clock_length / 2 + 0.1}]]
        odb::dbObstruction_create [block] $layer 0 $low [expr {[dbu $clock_x] - $gap}] $high
        odb::dbObstruction_create [block] $layer [expr {[dbu $clock_x] + $gap}] $low [dbu $width] $high
    } else {
        odb::dbObstruction_create [block] $layer 0 $low [dbu $width] $high
    }
}

set ports {}
foreach term [[block] getBTerms] {
    if {[$term getSigType] eq "SIGNAL" && [$term getName] ne "core_clk"} {
        lappend ports [$term getName]
    }
}
set port_top [expr {$bank_y - $halo}]
set_io_pin_constraint -pin_names $ports -region right:1-$port_top
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks

# POWER
source flow/rob_slice/pdn.tcl

# SCAN
source flow/common/scan_swap.tcl

save_stage 2_floorplan
