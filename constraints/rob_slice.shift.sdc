# CLOCK
# Scan shift runs at 100 MHz on the functional clock pin, under the same clock name.
create_clock -name core_clk -period 10000 [get_ports core_clk]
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
# Shift mode holds scan shift on and the synchronized reset released.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports core_rst_n]

# DRIVE AND LOAD
# Every input comes from a register or a hold-delay buffer in the spine, a BUFx4 at most.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
# The clock pin is fed by the last buffer of the H-tree leg on the reserved M6 tracks.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports core_clk]
# An output drives up to 50 um of spine wire (0.17 fF/um) and one register or buffer pin.
set_load 10 [all_outputs]

# PORT BUDGETS
# The shift path from the top's scan pins has no register in the spine, so no hold delay is counted on it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set outside_ps 6000

# scan chains
set_input_delay {*}$outside -max $outside_ps [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max $outside_ps [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# functional ports, which feed only the data pins that shift ignores
# Their inputs come from spine registers through the same hold cells as in functional mode,
# so they keep its 20 ps minimum. With 0 ps the slice's shift repair buffered them for hold
# and took the time back from the functional setup of the 179 ps attribute bus.
set_input_delay {*}$outside -max $outside_ps [get_ports {sreq_valid sreq_data[*] tag_* rel_credit done_* reg_valid reg_write reg_stream[*] reg_wdata[*]}]
set_input_delay {*}$outside -min 20 [get_ports {sreq_valid sreq_data[*] tag_* rel_credit done_* reg_valid reg_write reg_stream[*] reg_wdata[*]}]
set_output_delay {*}$outside -max $outside_ps [get_ports {sreq_credit rel_valid rel_marker rel_data[*] reg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {sreq_credit rel_valid rel_marker rel_data[*] reg_rdata[*]}]
