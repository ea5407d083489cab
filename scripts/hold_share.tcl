if {![file exists $::env(CHECK_DB)]} {
    puts "HOLD FAIL: no database $::env(CHECK_DB)"
    exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set level [$block getName]
set stage [file rootname [file tail $::env(CHECK_DB)]]
set unit [$block getDbUnitsPerMicron]
source flow/common/spare_group.tcl

# REPAIR RECORD
# Each hold repair of the flow adds a step:count entry to the block and marks the cells that
# it inserted, so a database without the record has not been through hold repair.
set record [odb::dbStringProperty_find $block hold_repair_record]
if {$record eq "NULL"} {
    puts "HOLD FAIL $level $stage: no record of hold repair in $::env(CHECK_DB)"
    exit 1
}
set recorded 0
foreach entry [$record getValue] {
    if {![regexp {^\w+:(\d+)$} $entry -> added]} {
        puts "HOLD FAIL $level $stage: unparsed entry '$entry' in the hold repair record"
        exit 1
    }
    incr recorded $added
}

# CELL AREA
# Standard cells only: macros, slices, taps, fill and decap stay out.
set target 10.0
set cell_area 0.0
set spare_area 0.0
set spare_cells 0
set hold_area 0.0
set hold_cells 0
set named_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]
            || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match $spare_prefix* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        incr spare_cells
    }
    set mark [odb::dbBoolProperty_find $inst hold_repair]
    if {$mark ne "NULL" && [$mark getValue]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_cells
    }
    if {[string match -nocase hold* [$inst getName]] || [string match HB* $name]} {
        incr named_cells
    }
}
set logic_area [expr {$cell_area - $spare_area}]
if {$logic_area <= 0} {
    puts "HOLD FAIL $level $stage: no standard cells in $::env(CHECK_DB)"
    exit 1
}

# SHARE
# The target is held on the cells without the spares, which carry no function until an ECO
# uses them.
set share [expr {100.0 * $hold_area / $logic_area}]
set with_spares [expr {100.0 * $hold_area / $cell_area}]
puts "hold: record [$record getValue], $recorded cells added, $hold_cells of them still in the block"
set result [format "%s %s: hold buffers %.2f%% of cell area (%d cells, %.1f of %.1f um2 without the %d spare cells), %.2f%% with them; %d cells by the old name rule; target under %.0f%% without spares" \
    $level $stage $share $hold_cells $hold_area $logic_area $spare_cells $with_spares $named_cells $target]
if {$share >= $target} {
    puts "HOLD FAIL $result"
    exit 1
}
puts "HOLD PASS $result"
