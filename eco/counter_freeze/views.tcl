source flow/rob_top/setup.tcl
set build $::env(ECO_OUT)
read_db $build/6_final.odb
set views $build/views
file mkdir $views

# ABSTRACT
if {$::env(VIEW_CORNER) eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/rob_top.lef
}

# TIMING VIEW
# As for release 1.2: one corner a session, and constraints without their driving cells.
set source [open constraints/rob_top.func.sdc]
set text [read $source]
close $source
set copy [open $views/rob_top.views_$::env(VIEW_CORNER).sdc w]
puts $copy [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell}] \n]
close $copy
set ::clock_tree_built 1
read_sdc $views/rob_top.views_$::env(VIEW_CORNER).sdc
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef
write_timing_model -library_name rob_top_$::env(VIEW_CORNER) -cell_name rob_top $views/rob_top_$::env(VIEW_CORNER).lib
puts [format "views: %s view of rob_top, setup WNS %.1f ps, hold WNS %.1f ps" $::env(VIEW_CORNER) [worst_slack -max] [worst_slack -min]]
