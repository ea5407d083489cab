# FLAT DESIGN
# Both levels' last netlists and parasitics linked flat, with the top's constraints of one
# mode. Sourced by the flat scripts, which name themselves in their errors (check). Two
# settings change what is read:
# - CORE_PERIOD_PS times the same layout at another core period: the constraints are read
#   from a copy in OUT with every 909 ps bound (the period and the one-cycle bounds) set to
#   it, so that the 1.1 GHz layouts are also timed at 1.0 GHz.
# - COUPLING_FACTOR scales the coupling capacitance of both levels' parasitics, which the
#   timer grounds (the crosstalk bound); 1 reads them as extracted.
proc flat_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc read_flat_design {check mode corner out} {
    foreach name {TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF TECH_LEF} {
        if {![info exists ::env($name)] || ![file readable $::env($name)]} {
            error "$check: $name [flat_setting $name {(unset)}] can't be read"
        }
    }
    set coupling [flat_setting COUPLING_FACTOR 1]
    if {![string is double -strict $coupling] || $coupling < 0} {
        error "$check: COUPLING_FACTOR $coupling is not a factor"
    }
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach lib $::env([string toupper $corner]_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(SLICE_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design -hier rob_top
    read_spef -coupling_reduction_factor $coupling $::env(TOP_SPEF)
    foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
        read_spef -coupling_reduction_factor $coupling -path $slice $::env(SLICE_SPEF)
    }
    set ::clock_tree_built 1
    set sdc constraints/rob_top.$mode.sdc
    set period [flat_setting CORE_PERIOD_PS ""]
    if {$period ne ""} {
        if {![string is integer -strict $period]} {
            error "$check: CORE_PERIOD_PS $period is not a whole number of ps"
        }
        set file [open $sdc]
        set text [read $file]
        close $file
        if {$mode eq "func" && [regsub -all {\m909\M} $text $period text] == 0} {
            error "$check: no 909 ps bound in $sdc"
        }
        set sdc $out/rob_top.$mode.$period.sdc
        set file [open $sdc w]
        puts -nonewline $file $text
        close $file
    }
    read_sdc $sdc
    # The slice's own constraints derate its SRAMs, which have a typical view only.
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
    set_propagated_clock [all_clocks]
}
