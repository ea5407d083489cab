# INSERTED CELLS BY STEP
# The cells that stand in a layout, counted by the step of the flow that inserted them
# (flow/common/cell_record.tcl), against the limits on the cells that the layout adds and
# on the hold cells, spare cells aside. Taps, fill and decaps are left out.
foreach name {CHECK_DB OUT ADDED_LIMIT HOLD_LIMIT} {
    if {![info exists ::env($name)]} {
        puts "INSERTED FAIL: $name is not set"
        exit 1
    }
}
if {![file exists $::env(CHECK_DB)]} {
    puts "INSERTED FAIL: no database $::env(CHECK_DB)"
    exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set stage [file rootname [file tail $::env(CHECK_DB)]]
source flow/common/spare_group.tcl

proc fail {message} {
    puts "INSERTED FAIL [$::block getName] $::stage: $message"
    exit 1
}

set record [odb::dbStringProperty_find $block inserted_cell_record]
if {$record eq "NULL"} {
    fail "the database has no inserted-cell record"
}

# CELLS THAT STAND
set standing {}
set spares 0
set synthesized 0
set hold_cells 0
set untagged {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]
            || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    if {[string match $spare_prefix* [$inst getName]]} {
        incr spares
        continue
    }
    set mark [odb::dbBoolProperty_find $inst hold_repair]
    if {$mark ne "NULL" && [$mark getValue]} {
        incr hold_cells
    }
    set property [odb::dbStringProperty_find $inst inserted_by]
    if {$property eq "NULL"} {
        lappend untagged [$inst getName]
        continue
    }
    set label [$property getValue]
    if {$label eq "synthesis"} {
        incr synthesized
    } else {
        dict incr standing $label
    }
}
if {[llength $untagged]} {
    fail "[llength $untagged] cells have no inserted_by property, such as [lindex $untagged 0]"
}

# STEPS OF THE RECORD
set steps {}
foreach entry [split [$record getValue] ";"] {
    set fields [split $entry "|"]
    if {[llength $fields] != 4 || ![string is integer -strict [lindex $fields 2]] || ![string is integer -strict [lindex $fields 3]]} {
        fail "unreadable record entry '$entry'"
    }
    lassign $fields script step inserted removed
    if {$script eq "synthesis"} {
        set netlist_cells $inserted
        continue
    }
    set label "$script $step"
    if {![dict exists $steps $label]} {
        dict set steps $label {0 0}
    }
    lassign [dict get $steps $label] was_inserted was_removed
    dict set steps $label [list [expr {$was_inserted + $inserted}] [expr {$was_removed + $removed}]]
}

if {![info exists netlist_cells]} {
    fail "the record has no cell count of the synthesized netlist"
}
set out [open $::env(OUT) w]
set design [$block getName]
set added 0
puts $out [format "%-44s %9s %9s %9s" "step (stage script, step)" inserted removed standing]
foreach label [lsort [dict keys [dict merge $steps $standing]]] {
    lassign [expr {[dict exists $steps $label] ? [dict get $steps $label] : {0 0}}] inserted removed
    set now [expr {[dict exists $standing $label] ? [dict get $standing $label] : 0}]
    if {$now > $inserted} {
        fail "step '$label' stands with $now cells but the record has it insert $inserted"
    }
    incr added $now
    puts $out [format "%-44s %9d %9d %9d" $label $inserted $removed $now]
}
set placed [expr {$synthesized + $added}]
set growth [expr {$placed - $netlist_cells}]
set summary [format "%s %s: %d cells placed against %d synthesized, %d added (limit %d); %d cells stand from the flow's steps and %d from synthesis; %d hold cells by the repair record (limit %d); %d spare cells aside" \
    $design $stage $placed $netlist_cells $growth $::env(ADDED_LIMIT) $added $synthesized $hold_cells $::env(HOLD_LIMIT) $spares]
puts $out $summary
close $out
if {$growth > $::env(ADDED_LIMIT) || $hold_cells > $::env(HOLD_LIMIT)} {
    puts "INSERTED FAIL $summary"
    exit 1
}
puts "INSERTED PASS $summary"
