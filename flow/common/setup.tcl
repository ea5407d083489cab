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

# Options that only some tools take come from the tool layer, and are empty elsewhere.
set ::hold_repair_options {}
array set ::cts_skew_options {20 {} 30 {}}
run_hook settings
