# CLOCK
# The 1.1 GHz grade: core_clk at 909 ps.
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views exist at the typical corner only, so their delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# MODE
# Functional mode holds scan shift off, so the scan muxes pass functional data.
set_case_analysis 0 [get_ports scan_en]

# DRIVE AND LOAD
# Every input comes from a register or a hold-delay buffer in the spine, a BUFx4 at most.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
# The clock pin is fed by the last buffer of the H-tree leg on the reserved M6 tracks.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports core_clk]
# An output drives up to 50 um of spine wire (0.17 fF/um) and one register or buffer pin.
set_load 10 [all_outputs]

# PORT BUDGETS
# Both ends of every port are registered. The top keeps 600 ps of each 909 ps cycle
# for its flip-flop, the wire across the spine and the hold delay it adds there; these do
# not shrink with the period, so the slice's share is the 279 ps left after the 30 ps of
# setup uncertainty.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set outside_ps 600
set hold_delay_ps 20

# request append
set_input_delay {*}$outside -max $outside_ps [get_ports {sreq_valid sreq_data[*]}]
set_input_delay {*}$outside -min $hold_delay_ps [get_ports {sreq_valid sreq_data[*]}]
set_output_delay {*}$outside -max $outside_ps [get_ports sreq_credit]
set_output_delay {*}$outside -min 0 [get_ports sreq_credit]

# tag broadcast
set_input_delay {*}$outside -max $outside_ps [get_ports {tag_set_* tag_clear_*}]
set_input_delay {*}$outside -min $hold_delay_ps [get_ports {tag_set_* tag_clear_*}]

# release and its credit
set_output_delay {*}$outside -max $outside_ps [get_ports {rel_valid rel_marker rel_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rel_valid rel_marker rel_data[*]}]
set_input_delay {*}$outside -max $outside_ps [get_ports rel_credit]
set_input_delay {*}$outside -min $hold_delay_ps [get_ports rel_credit]

# retire and rewind notices
set_input_delay {*}$outside -max $outside_ps [get_ports done_*]
set_input_delay {*}$outside -min $hold_delay_ps [get_ports done_*]

# stream attribute bus
# The bus is launched next to the control port at the north end of the spine and crosses
# a whole slice row to reach the south slices, so it keeps 100 ps more outside. Each bit
# meets a register at the pin, so the slice needs little of the cycle.
set_input_delay {*}$outside -max [expr {$outside_ps + 100}] [get_ports {reg_valid reg_write reg_stream[*] reg_wdata[*]}]
set_input_delay {*}$outside -min $hold_delay_ps [get_ports {reg_valid reg_write reg_stream[*] reg_wdata[*]}]
set_output_delay {*}$outside -max $outside_ps [get_ports reg_rdata[*]]
set_output_delay {*}$outside -min 0 [get_ports reg_rdata[*]]

# synchronized reset
# The reset fans out from the pin to the synchronous reset of every unit, so it takes 339 ps
# inside and leaves 540 ps to the top, whose synchronizer drives the four slices.
set_input_delay {*}$outside -max 540 [get_ports core_rst_n]
set_input_delay {*}$outside -min $hold_delay_ps [get_ports core_rst_n]

# scan chains
# The chains carry data only in shift mode. Here scan_en is held low, and every scan
# flip-flop takes its scan enable from the scan_en port through buffers and inverter
# pairs alone (the scan enable check on the final netlists), so no flip-flop loads SI and
# nothing captures scan_out. Their setup checks are removed in this mode, and hold stays
# checked. The delays keep the ports constrained; the shift mode's are their budget.
set_input_delay {*}$outside -max [expr {$outside_ps + 150}] [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max [expr {$outside_ps + 150}] [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
set_false_path -setup -from [get_ports scan_in[*]]
set_false_path -setup -to [get_ports scan_out[*]]
