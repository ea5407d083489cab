source flow/rob_top/setup.tcl
read_stage 6_final
set views $build/views
file mkdir $views

# ABSTRACT
# Written once, in the SS session. The chip routes over no part of the block, so every
# layer that the block uses is closed over the whole outline.
if {$::env(VIEW_CORNER) eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/rob_top.lef
}

# TIMING VIEW
# One corner a session, from the routed top with its parasitics, its propagated tree and the
# slices' views of the same corner. The constraints lose their driving cells, which the
# model would count into every arc.
set source [open constraints/rob_top.func.sdc]
set text [read $source]
close $source
set copy [open $views/rob_top.views_$::env(VIEW_CORNER).sdc w]
puts $copy [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell}] \n]
close $copy
set ::clock_tree_built 1
read_sdc $views/rob_top.views_$::env(VIEW_CORNER).sdc
set_propagated_clock [all_clocks]
# The parasitics of the final stage. Extraction alone leaves the timer on its estimates,
# so the views would carry no wire delay.
read_spef $build/6_final.spef
write_timing_model -library_name rob_top_$::env(VIEW_CORNER) -cell_name rob_top $views/rob_top_$::env(VIEW_CORNER).lib
puts [format "views: %s view of rob_top, setup WNS %.1f ps, hold WNS %.1f ps" $::env(VIEW_CORNER) [worst_slack -max] [worst_slack -min]]
