if {![file exists $::env(CHECK_DEF)]} {
    puts "HOLD FAIL: no DEF $::env(CHECK_DEF)"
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

# CELL AREA
# Standard cells only: macros, slices, taps, fill and decap stay out. Hold repair names its
# buffers hold*, and the kit's delay cells are the HB family, wherever they were placed.
set target 10.0
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]
            || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match -nocase hold* [$inst getName]] || [string match HB* $name]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_cells
    }
}
if {$cell_area <= 0} {
    puts "HOLD FAIL $level $stage: no standard cells in $::env(CHECK_DEF)"
    exit 1
}

set share [expr {100.0 * $hold_area / $cell_area}]
set result [format "%s %s: hold buffers %.2f%% of cell area (%d cells, %.1f of %.1f um2), target under %.0f%%" \
    $level $stage $share $hold_cells $hold_area $cell_area $target]
if {$share >= $target} {
    puts "HOLD FAIL $result"
    exit 1
}
puts "HOLD PASS $result"
