set_thread_count $::env(THREADS)
set build build/$level
file mkdir $build/reports

# LIBRARIES
# One corner a session: the slow one, but for a block's timing views.
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

# STAGES
proc read_netlist {netlist} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_verilog $netlist
    link_design $::level
}

proc read_stage {stage} {
    read_db $::build/$stage.odb
}

proc save_stage {stage} {
    global_connect
    write_db $::build/$stage.odb
    write_def $::build/$stage.def
    write_verilog $::build/$stage.v
}

proc read_constraints {mode} {
    read_sdc constraints/$::level.$mode.sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(PNR_DONT_USE)
}

# SLVT logic for the paths that LVT cannot close. Flip-flops and buffers, which the clock
# tree also takes, stay LVT.
proc allow_slvt {} {
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    set_dont_use $::env(PNR_DONT_USE_SLVT)
}

proc slvt_share {} {
    set all 0
    set slvt 0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
        incr all
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    return [expr {100.0 * $slvt / max($all, 1)}]
}

# Tool-specific settings live beside the tools and are picked up by stage and step.
proc run_hook {name} {
    set hook $::env(FLOW_HOOKS)/$name.tcl
    if {[file exists $hook]} {
        uplevel #0 [list source $hook]
    }
}

# QUERIES
proc block {} {
    return [[[ord::get_db] getChip] getBlock]
}

proc insts_of_master {pattern} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            dict set found [$inst getName] $inst
        }
    }
    return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

# The cell pin that drives a net, or an empty string.
proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[[$pin getMTerm] getIoType] eq "OUTPUT"} {
            return $pin
        }
    }
    return ""
}

proc microns {dbu} {
    expr {double($dbu) / [[block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[block] getDbUnitsPerMicron])}
}

# HOLD REPAIR RECORD
# Every cell that a repair inserts for hold carries the property hold_repair, whatever its
# name, and the block lists each repair with the number of cells it added; the hold-buffer
# check counts from this record. A hold repair records all it adds. A setup repair also
# mends hold where its own moves broke it, and records the cells that it names hold<N> as
# it inserts them.
proc hold_repair_begin {} {
    set names {}
    foreach inst [[block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

proc hold_repair_end {before step {only_named 0}} {
    set added 0
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} continue
        if {$only_named && ![regexp {^hold\d+$} [lindex [split $name /] end]]} continue
        odb::dbBoolProperty_create $inst hold_repair 1
        incr added
    }
    set entry "$step:$added"
    set record [odb::dbStringProperty_find [block] hold_repair_record]
    if {$record eq "NULL"} {
        odb::dbStringProperty_create [block] hold_repair_record $entry
    } else {
        $record setValue "[$record getValue] $entry"
    }
    return $added
}

if {[info commands repair_timing_unrecorded] eq ""} {
    rename repair_timing repair_timing_unrecorded
    proc repair_timing {args} {
        set before [hold_repair_begin]
        uplevel 1 [list repair_timing_unrecorded {*}$args]
        set step [file rootname [file tail [info script]]]
        if {[info exists ::env(ECO_MODE)]} {
            append step _$::env(ECO_MODE)
        }
        hold_repair_end $before $step [expr {"-hold" ni $args}]
    }
}

# Options that only some tools take come from the tool layer, and are empty elsewhere.
set ::hold_repair_options {}
set ::setup_only_options {}
array set ::cts_skew_options {20 {} 30 {}}
run_hook settings
