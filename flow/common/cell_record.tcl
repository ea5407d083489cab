# INSERTED CELL RECORD
# Every cell of a layout carries the string property inserted_by: "synthesis" for the cells
# of the synthesized netlist, else the stage script and the step that inserted it. The
# block keeps the list of steps, each with the cells it inserted and removed, in the
# property inserted_cell_record ("script|step|inserted|removed" entries joined by ";").
# The repair and buffering commands record themselves; a script records its own
# insertions with record_cells, and a saved stage gives every cell still without the
# property its script's name and "script". scripts/inserted_cells.tcl reads both.

proc cell_names {} {
    set names {}
    foreach inst [[block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

proc record_script {} {
    file rootname [file tail [info script]]
}

proc record_entry {entry} {
    set record [odb::dbStringProperty_find [block] inserted_cell_record]
    if {$record eq "NULL"} {
        odb::dbStringProperty_create [block] inserted_cell_record $entry
    } else {
        $record setValue "[$record getValue];$entry"
    }
}

proc tag_cell {inst label} {
    if {[odb::dbStringProperty_find $inst inserted_by] eq "NULL"} {
        odb::dbStringProperty_create $inst inserted_by $label
        return 1
    }
    return 0
}

# The cells that are new since the snapshot $before take the step's label; with
# named_step, those whose last name part matches its pattern take that step instead.
proc record_cells {before step {named_pattern ""} {named_step ""}} {
    set script [record_script]
    set inserted 0
    set named 0
    set now {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        dict set now $name 1
        if {[dict exists $before $name]} continue
        if {$named_pattern ne "" && [regexp $named_pattern [lindex [split $name /] end]]} {
            incr named [tag_cell $inst "$script $named_step"]
        } else {
            incr inserted [tag_cell $inst "$script $step"]
        }
    }
    set removed 0
    foreach name [dict keys $before] {
        if {![dict exists $now $name]} {
            incr removed
        }
    }
    record_entry "$script|$step|$inserted|$removed"
    if {$named_pattern ne ""} {
        record_entry "$script|$named_step|$named|0"
    }
}

# The wrapped commands. repair_timing keeps the hold record's wrapper inside this one.
foreach {command step} {repair_design {design repair} buffer_ports {port buffers}
        global_placement {timing-driven placement} clock_tree_synthesis {clock tree synthesis} repair_timing {}} {
    if {[info commands ${command}_uncounted] ne ""} continue
    rename $command ${command}_uncounted
    if {$command eq "repair_timing"} {
        proc repair_timing {args} {
            set before [cell_names]
            uplevel 1 [list repair_timing_uncounted {*}$args]
            if {"-hold" in $args} {
                record_cells $before "hold repair"
            } else {
                record_cells $before "setup repair" {^hold\d+$} "hold repair in setup repair"
            }
        }
    } else {
        proc $command {args} [string map [list @command@ $command @step@ $step] {
            set before [cell_names]
            set result [uplevel 1 [list @command@_uncounted {*}$args]]
            record_cells $before {@step@}
            return $result
        }]
    }
}

# A saved stage leaves no cell without the property.
if {[info commands save_stage_uncounted] eq ""} {
    rename save_stage save_stage_uncounted
    proc save_stage {stage} {
        set script [record_script]
        set tagged 0
        foreach inst [[block] getInsts] {
            set master [$inst getMaster]
            if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]
                    || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
            if {[info exists ::synthesized] && [dict exists $::synthesized [$inst getName]]} {
                tag_cell $inst synthesis
            } else {
                incr tagged [tag_cell $inst "$script script"]
            }
        }
        if {$tagged} {
            record_entry "$script|script|$tagged|0"
        }
        save_stage_uncounted $stage
    }
}
