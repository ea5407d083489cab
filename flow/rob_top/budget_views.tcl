# SLICE BUDGET VIEWS
# The top's repairs read these in place of the slices' own views, the min view for hold and
# the max view for setup, so that they hold every slice port to its budgets rather than to
# the slice's real delays. Budgets count from the mean clock arrival at the slice's
# registers, which the view's clock tree path tables give against the slew at the clock
# pin. An output then changes at that mean plus its slice share, and an input must arrive
# by the mean plus its outside share and hold until the mean plus its minimum, as flat
# timing counts them. Output arcs are divided by the cell derate that the top applies to
# them. Run by tclsh: budget_views.tcl VIEW MIN_OUT MAX_OUT.
lassign $argv view min_out max_out
if {$max_out eq ""} {
    error "budget views: usage VIEW MIN_OUT MAX_OUT"
}

set budget_mode func
source flow/common/slice_budgets.tcl

set file [open constraints/rob_slice.func.sdc]
set text [read $file]
close $file
foreach {name pattern} {
    period {create_clock -name core_clk -period (\S+)}
    setup_uncertainty {set_clock_uncertainty -setup (\S+)}
    hold_uncertainty {set_clock_uncertainty -hold (\S+)}
    early_derate {set_timing_derate -early -cell_delay (\S+)\n}
    late_derate {set_timing_derate -late -cell_delay (\S+)\n}
} {
    if {![regexp $pattern $text -> value]} {
        error "budget views: no $name in constraints/rob_slice.func.sdc"
    }
    set $name $value
}

set file [open $view]
set lines [split [read $file] \n]
close $file

proc numbers {line} {
    regexp -all -inline {\-?[0-9]+(?:\.[0-9]*)?(?:e[-+]?[0-9]+)?} $line
}

# TABLE TEMPLATES AND CLOCK LATENCY
set templates {}
set template ""
set clock_tree {}
set pin ""
set timing_type ""
set in_values ""
foreach line $lines {
    if {[regexp {^\s*lu_table_template\s*\(\s*(\w+)\s*\)} $line -> template]} {
        dict set templates $template {variables {} index_1 {} index_2 {}}
    } elseif {$template ne "" && [regexp {^\s*variable_(\d)\s*:\s*(\w+)} $line -> number variable]} {
        dict set templates $template variables [concat [dict get $templates $template variables] [list $variable]]
    } elseif {$template ne "" && [regexp {^\s*index_(\d)\s*\((.*)\)} $line -> number values]} {
        dict set templates $template index_$number [numbers $values]
    } elseif {[regexp {^\s*cell\s*\(} $line]} {
        set template ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> timing_type]} {
    } elseif {$pin eq "core_clk" && $timing_type in {min_clock_tree_path max_clock_tree_path}
            && [regexp {^\s*cell_rise\s*\(\s*(\w+)\s*\)} $line -> table_template]} {
        set in_values $timing_type
        dict set clock_tree $timing_type index [dict get $templates $table_template index_1]
    } elseif {$in_values ne "" && [regexp {values\s*\((.*)\)} $line -> values]} {
        dict set clock_tree $in_values values [numbers $values]
        set in_values ""
    }
}
foreach side {min_clock_tree_path max_clock_tree_path} {
    if {![dict exists $clock_tree $side values]} {
        error "budget views: no $side table on core_clk in $view"
    }
}

proc interpolate {index values at} {
    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last - 1 && $at > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set share [expr {($at - $x0) / double($x1 - $x0)}]
    expr {[lindex $values $i] + $share * ([lindex $values [expr {$i + 1}]] - [lindex $values $i])}
}

# Mean register latency below the clock pin for a clock slew.
proc latency {slew} {
    set total 0.0
    foreach side {min_clock_tree_path max_clock_tree_path} {
        set total [expr {$total + [interpolate [dict get $::clock_tree $side index] [dict get $::clock_tree $side values] $slew]}]
    }
    expr {$total / 2}
}

proc port_budget {port direction side} {
    set value [budget $port $direction $side]
    if {$value eq ""} {
        regsub {\[\d+\]$} $port {} bus
        set value [budget $bus $direction $side]
    }
    return $value
}

# The value of a table entry from the clock slew, or "" to leave the table as it is.
proc budget_value {side direction pin timing_type table slew} {
    global period setup_uncertainty hold_uncertainty early_derate late_derate
    regsub {\[\d+\]$} $pin {} bus
    if {$bus in $::constant_ports} {
        return ""
    }
    set checked [expr {[setup_checked $pin] && [setup_checked $bus]}]
    if {$direction eq "output" && $timing_type eq "rising_edge" && $table in {cell_rise cell_fall}} {
        set limit [port_budget $pin out $side]
        if {$limit eq ""} {
            error "budget views: no $side budget for output $pin"
        }
        if {$side eq "min"} {
            return [expr {([latency $slew] + $hold_uncertainty - $limit) / $early_derate}]
        }
        if {!$checked} {
            return ""
        }
        return [expr {([latency $slew] + $period - $setup_uncertainty - $limit) / $late_derate}]
    }
    if {$direction eq "input" && $table in {rise_constraint fall_constraint}
            && (($side eq "min" && $timing_type eq "hold_rising") || ($side eq "max" && $timing_type eq "setup_rising" && $checked))} {
        set limit [port_budget $pin in $side]
        if {$limit eq ""} {
            error "budget views: no $side budget for input $pin"
        }
        if {$side eq "min"} {
            return [expr {[latency $slew] + $limit - $hold_uncertainty}]
        }
        return [expr {$period - $setup_uncertainty - [latency $slew] - $limit}]
    }
    return ""
}

# REWRITE
proc rewrite {side out} {
    set result {}
    set pin ""
    set direction ""
    set timing_type ""
    set table ""
    set rows {}
    set rewritten 0
    foreach line $::lines {
        if {[regexp {^\s*library\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            set line [string map [list $name ${name}_budget_$side] $line]
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
            set direction ""
        } elseif {[regexp {^\s*direction\s*:\s*(\w+)} $line -> pin_direction] && $pin ne ""} {
            set direction $pin_direction
        } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
            set timing_type ""
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> timing_type]} {
        } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\s*\(\s*(\w+)\s*\)} $line -> table template]} {
            set rows {}
            set row 0
            if {[dict exists $::templates $template]} {
                set variables [dict get $::templates $template variables]
                set slew_axis [lsearch -regexp $variables {^(input_net_transition|related_pin_transition)$}]
                set slews [expr {$slew_axis < 0 ? {} : [dict get $::templates $template index_[expr {$slew_axis + 1}]]}]
                set sample [budget_value $side $direction $pin $timing_type $table 0.0]
                if {$sample ne ""} {
                    if {$slew_axis < 0} {
                        error "budget views: table $table of $pin has no clock slew axis"
                    }
                    set rows [list $slew_axis $slews [llength [dict get $::templates $template index_[expr {2 - $slew_axis}]]]]
                    incr rewritten
                }
            }
        } elseif {[llength $rows] && [regexp {^\s*(values\s*\()?\s*"([^"]*)"} $line -> head row_text]} {
            lassign $rows slew_axis slews columns
            set values [numbers $row_text]
            set new {}
            for {set column 0} {$column < [llength $values]} {incr column} {
                set slew [lindex $slews [expr {$slew_axis == 0 && $columns ? $row : $column}]]
                lappend new [format %.2f [budget_value $side $direction $pin $timing_type $table $slew]]
            }
            set line [string map [list $row_text [join $new ,]] $line]
            incr row
            if {[regexp {\)\s*;} $line]} {
                set rows {}
            }
        }
        lappend result $line
    }
    if {$rewritten == 0} {
        error "budget views: no $side table rewritten in $::view"
    }
    set file [open $out w]
    puts -nonewline $file [join $result \n]
    close $file
    puts [format "budget views: %s, %d %s tables, mean latency %.1f to %.1f ps over the clock slews" \
        $out $rewritten $side [latency 0.0] [latency 160.0]]
}
rewrite min $min_out
rewrite max $max_out
