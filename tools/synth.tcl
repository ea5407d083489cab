set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set files $::env(SYNTH_FILES)
file mkdir $out
set_thread_count $::env(THREADS)

# LIBRARIES
# Standard cells first, so that their ps and fF set the units, then the macros' views.
foreach lib [concat $::env(SYNTH_LIBS) $::env(SYNTH_MACRO_LIBS)] {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# UNITS
# The modules that the top instantiates stay whole, so that cells can be counted by unit.
set units {}
set defined {}
set top_text ""
foreach file $files {
    set text [read [set channel [open $file]]]
    close $channel
    foreach {- name} [regexp -all -inline -line {^\s*module\s+(\w+)} $text] {
        lappend defined $name
    }
    if {[regexp -line "^\\s*module\\s+$top\\M" $text]} {
        set top_text $text
    }
}
foreach module $defined {
    if {$module in $::env(SYNTH_BLACKBOXES)} continue
    foreach {- instance} [regexp -all -inline "\\n\\s*$module\\s*(?:#\\s*\\(\[^;\]*?\\))?\\s*(u_\\w+)\\s*\\(" $top_text] {
        dict lappend units $module $instance
    }
}
set kept [dict keys $units]

# RULES
# Registers keep their names and polarity so that sign-off can pair them with the RTL's,
# and constant or equal ones stay for the scan chains.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers
set_reset_inputs $::env(SYNTH_RESETS)
if {[llength $kept]} {
    set_keep_hierarchy -in_place $kept
}

# DESIGN
set options [list -top $top]
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $module
}
read_rtl {*}$options {*}$files
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
file delete -force $out/stages
synthesize -stages $out/stages
report_results
report_results > $out/synth_results.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_cell_usage > $out/synth_usage.txt
write_netlist $out/1_synth.v

# CELLS BY UNIT
# Standard cells and flip-flops of each kept unit; macros and black boxes are counted apart.
set channel [open $out/synth_usage.txt]
set usage [read $channel]
close $channel
set rows {}
set module ""
foreach line [split $usage \n] {
    if {[regexp {^=== (.+) ===$} $line -> module]} {
        dict set rows $module {0 0.0 0 0}
    } elseif {$module eq ""} {
        continue
    } elseif {[regexp {^\s+(\d+)\s+([\d.]+) cells$} $line -> count area]} {
        dict set rows $module [lreplace [dict get $rows $module] 0 1 $count $area]
    } elseif {[regexp {^\s+(\d+)\s+([\d.]+)\s+(\S+)$} $line -> count area cell]} {
        lassign [dict get $rows $module] cells total flops boxes
        if {[regexp {^(SDF|DFF)} $cell]} {
            incr flops $count
        } elseif {![string match *_ASAP7_75t_* $cell]} {
            incr cells -$count
            set total [expr {$total - $area}]
            incr boxes $count
        }
        dict set rows $module [list $cells $total $flops $boxes]
    }
}
if {![dict exists $rows "design hierarchy"]} {
    dict set rows "design hierarchy" [dict get $rows $top]
}
set report [open $out/synth_cells.txt w]
puts $report [format "%-24s %-28s %8s %10s %7s %7s" unit module cells "area um2" flops macros]
foreach module [lsort [dict keys $rows]] {
    if {$module eq "design hierarchy"} continue
    set base [regsub {\$.*$} $module ""]
    set instance [expr {$module eq $top ? "(top level)" : [dict exists $units $base] ? [join [dict get $units $base] ,] : "-"}]
    puts $report [format "%-24s %-28s %8d %10.1f %7d %7d" $instance $module {*}[dict get $rows $module]]
}
puts $report [format "%-24s %-28s %8d %10.1f %7d %7d" total $top {*}[dict get $rows "design hierarchy"]]
close $report
