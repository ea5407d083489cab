if {![file exists $::env(CHECK_DEF)]} {
    puts "VT FAIL: no DEF $::env(CHECK_DEF)"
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
source flow/common/spare_group.tcl

# CELL COUNT
# Standard cells only: macros, slices, taps, fill and decap stay out. The target is held on
# the cells without the spares, which are all LVT.
set target 28.0
set cells 0
set slvt 0
set spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]
            || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    if {[string match $spare_prefix* [$inst getName]]} {
        incr spares
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
}
if {$cells == 0} {
    puts "VT FAIL $level $stage: no standard cells in $::env(CHECK_DEF)"
    exit 1
}

set share [expr {100.0 * $slvt / $cells}]
set with_spares [expr {100.0 * $slvt / ($cells + $spares)}]
set result [format "%s %s: SLVT %.2f%% of cells (%d of %d without the %d spare cells), %.2f%% with them; target at most %.0f%% without spares" \
    $level $stage $share $slvt $cells $spares $with_spares $target]
if {$share > $target} {
    puts "VT FAIL $result"
    exit 1
}
puts "VT PASS $result"
