source flow/rob_slice/setup.tcl
source flow/common/abstract.tcl
read_stage $::env(VIEW_STAGE)
set views $build/views
file mkdir $views

# ABSTRACT
# Written once, in the SS session. Every M6 track that the slice may use is closed, so the
# reserved tracks show free.
if {$::env(VIEW_CORNER) eq "ss"} {
    write_abstract $views/rob_slice.lef
}

# TIMING VIEW
# One corner a session, from the routed slice with its parasitics and propagated tree. The
# constraints lose their driving cells, which the model would count into every arc.
set source [open constraints/rob_slice.func.sdc]
set text [read $source]
close $source
set copy [open $views/rob_slice.views_$::env(VIEW_CORNER).sdc w]
puts $copy [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell}] \n]
close $copy
set ::clock_tree_built 1
read_sdc $views/rob_slice.views_$::env(VIEW_CORNER).sdc
set_propagated_clock [all_clocks]
# The parasitics of the final stage. Extraction alone leaves the timer on its estimates,
# so the views would carry no wire delay.
read_spef $build/$::env(VIEW_STAGE).spef
write_timing_model -library_name rob_slice_$::env(VIEW_CORNER) -cell_name rob_slice $views/rob_slice_$::env(VIEW_CORNER).lib

# CLOCK LATENCY
# The mean clock arrival at the slice's clocked registers (the spare flip-flops have no
# clock), from its clock pin and midway between early and late, as flat timing counts it.
# The top holds its boundary inputs to the slice port budgets, which count from this mean.
set total 0.0
set count 0
foreach pin [all_registers -clock [all_clocks] -clock_pins -edge_triggered] {
    if {[get_property [get_property $pin instance] is_macro]} continue
    set total [expr {$total + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    incr count
}
set latency [open $views/rob_slice_clock_$::env(VIEW_CORNER).txt w]
puts $latency [format %.1f [expr {$total / max($count, 1)}]]
close $latency
puts [format "views: %s view from %s, setup WNS %.1f ps, hold WNS %.1f ps" $::env(VIEW_CORNER) $::env(VIEW_STAGE) [worst_slack -max] [worst_slack -min]]
