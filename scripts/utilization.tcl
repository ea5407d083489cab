if {![file exists $::env(CHECK_DEF)]} {
    puts "UTILIZATION FAIL: no DEF $::env(CHECK_DEF)"
    exit 1
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set level [$block getName]
set stage [file rootname [file tail $::env(CHECK_DEF)]]
set unit [$block getDbUnitsPerMicron]
proc um {dbu} { expr {double($dbu) / $::unit} }
source flow/common/spare_group.tcl

set slices [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "rob_slice" ? $inst : [continue]}}]
if {[llength $slices] == 0} {
    # UTILIZATION
    # Cells and macros over the core, as the floorplan sizes the outline. Taps, fill and
    # decap come after the sizing and stay out. The spare cells take their room in the
    # outline, so the target counts them.
    set target 54.0
    set tolerance 1.0
    set cell_area 0.0
    set spare_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]
                || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
        if {[string match $spare_prefix* [$inst getName]]} {
            set spare_area [expr {$spare_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    if {$core_area <= 0 || $cell_area <= 0} {
        puts "UTILIZATION FAIL $level $stage: no core or no cells in $::env(CHECK_DEF)"
        exit 1
    }
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set without_spares [expr {100.0 * ($cell_area - $spare_area + $macro_area) / $core_area}]
    set result [format "%s %s: utilization %.2f%% with spare cells, %.2f%% without (cells %.1f um2 of which spares %.1f um2, macros %.1f um2, core %.2f x %.2f um), target %.0f%% within %.0f point with spares" \
        $level $stage $utilization $without_spares $cell_area $spare_area $macro_area [um [$core dx]] [um [$core dy]] $target $tolerance]
    if {abs($utilization - $target) > $tolerance} {
        puts "UTILIZATION FAIL $result"
        exit 1
    }
    puts "UTILIZATION PASS $result"
    exit 0
}

# CHANNELS
# The slices stand in two columns. The plain channel is the gap between the north and the
# south slice of each column, measured from the placed outlines.
set limit 12.0
if {[llength $slices] != 4} {
    puts "CHANNEL FAIL $level $stage: [llength $slices] slices placed, expected 4"
    exit 1
}
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set columns {}
foreach slice $slices {
    set box [$slice getBBox]
    dict lappend columns [expr {([$box xMin] + [$box xMax]) / 2 < $middle ? "west" : "east"}] $slice
}
set failures 0
set widths {}
foreach side {west east} {
    set pair [expr {[dict exists $columns $side] ? [dict get $columns $side] : {}}]
    if {[llength $pair] != 2} {
        puts "CHANNEL FAIL $level $stage: [llength $pair] slices in the $side column, expected 2"
        exit 1
    }
    lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $pair] south north
    set width [um [expr {[[$north getBBox] yMin] - [[$south getBBox] yMax]}]]
    lappend widths [format "%s %.2f um (%s over %s)" $side $width [$north getName] [$south getName]]
    if {$width < 0 || $width > $limit} {
        incr failures
    }
}
set east_box [[lindex [dict get $columns east] 0] getBBox]
set west_box [[lindex [dict get $columns west] 0] getBBox]
set spine [um [expr {[$east_box xMin] - [$west_box xMax]}]]
set result [format "%s %s: channel between the slice rows %s, at most %.0f um; spine %.2f um wide" \
    $level $stage [join $widths ", "] $limit $spine]
if {$failures} {
    puts "CHANNEL FAIL $result"
    exit 1
}
puts "CHANNEL PASS $result"
