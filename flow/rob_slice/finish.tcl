source flow/common/two_corners.tcl
source flow/rob_slice/setup.tcl
source flow/common/clock_tools.tcl
read_db $build/5_eco.odb
set ::clock_tree_built 1
read_constraints func

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
save_stage 6_final

# EXTRACTED TIMING
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner ss $build/6_final.spef
read_spef -corner ff $build/6_final.spef

# REPORTS
set reports $build/reports
foreach corner {ss ff} {
    report_clock_skew -scenes $corner > $reports/6_final_skew_$corner.txt
    report_clock_latency -scene $corner > $reports/6_final_latency_$corner.txt
    report_checks -path_delay min -scene $corner -group_path_count 5 > $reports/6_final_hold_$corner.txt
}
report_clock_skew -scenes ss
report_clock_skew -scenes ff
set stage_name 6_final
source flow/common/timing_report.tcl
puts [format "final: setup WNS %.1f ps at SS, hold WNS %.1f ps at SS and %.1f ps at FF" \
    [worst_slack -max -scene ss] [worst_slack -min -scene ss] [worst_slack -min -scene ff]]
puts [format "final: SLVT %.1f%% of cells, hold buffers %.2f%% of cell area" [slvt_share] [hold_buffer_share]]
run_hook final_end
