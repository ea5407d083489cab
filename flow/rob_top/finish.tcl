source flow/common/two_corners.tcl
source flow/rob_top/setup.tcl
source flow/common/clock_tools.tcl
read_stage 5_eco
set clock_tree_built 1
read_constraints func
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
save_stage 6_final

# PARASITICS
# The kit has one set of extraction rules, so one SPEF serves both corners.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner ss $build/6_final.spef
read_spef -corner ff $build/6_final.spef
read_constraints func

# REPORTS
set reports $build/reports
foreach corner {ss ff} {
    report_clock_skew -scene $corner > $reports/6_final_skew_$corner.txt
    report_checks -path_delay min -scene $corner -group_path_count 5 > $reports/6_final_hold_$corner.txt
}
detailed_route -check_only -output_drc $reports/6_final_drc.rpt
set report [open $reports/6_final_drc.rpt]
set drc_markers [regexp -all -line {^violation type:} [read $report]]
close $report
set stage_name 6_final
source flow/common/timing_report.tcl
puts [format "final: setup WNS %.1f ps at SS, hold WNS %.1f ps at SS and %.1f ps at FF" \
    [worst_slack -max -scene ss] [worst_slack -min -scene ss] [worst_slack -min -scene ff]]
puts [format "final: SLVT %.1f%% of cells, hold buffers %.2f%% of cell area" [slvt_share] [hold_buffer_share]]
puts "final: $drc_markers router markers"
