source flow/rob_slice/setup.tcl
source flow/common/abstract.tcl
read_stage $::env(VIEW_STAGE)
set views $build/views
file mkdir $views

# ABSTRACT
if {$::env(VIEW_CORNER) eq "ss"} {
    write_abstract $views/rob_slice.lef
}

# TIMING VIEW
# One corner a session, VIEW_CORNER, from the stage VIEW_STAGE. The constraints lose their driving cells, which write_timing_model would count into
# every arc.
set source [open constraints/rob_slice.func.sdc]
set text [read $source]
close $source
set copy [open $views/rob_slice.views.sdc w]
puts $copy [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell}] \n]
close $copy
read_sdc $views/rob_slice.views.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name rob_slice_$::env(VIEW_CORNER) -cell_name rob_slice $views/rob_slice_$::env(VIEW_CORNER).lib
