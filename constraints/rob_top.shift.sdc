# CLOCKS
# Scan shift runs at 100 MHz on both clock pins, under the functional clock names.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk cfg_clk}]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The table macro's view exists at the typical corner only, so its delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# MODE
# Shift mode holds scan shift on and both resets released.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports {core_rst_n cfg_rst_n}]

# DRIVE AND LOAD
# The tester's pins reach ours through the neighbouring blocks' port buffers, a BUFx4 at most.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
# Both clocks come from the chip's clock distribution through a buffer no larger than BUFx8.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {core_clk cfg_clk}]
# An output drives about 50 um of wire to the neighbour's port register.
set_load 10 [all_outputs]
# The west and east output pins lie up to 150 um out over the slices, on M6 tracks where no
# repeater can stand. The neighbour's port register limits the slew at the pin, as any of
# the kit's cell inputs does.
set_max_transition 320 [all_outputs]

# CONTROL PORT CROSSING
# Both modes take the functional bound from one file.
source constraints/rob_top.crossing.sdc

# PORT BUDGETS
# Every port gets half the shift period outside.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set config [at_mean_arrival cfg_clk]
set outside_ps 5000

# scan chains: bits 0 to 18 shift on core_clk and bit 19 on cfg_clk
for {set bit 0} {$bit < 19} {incr bit} {
    lappend core_scan_in scan_in\[$bit\]
    lappend core_scan_out scan_out\[$bit\]
}
set_input_delay {*}$core -max $outside_ps [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max $outside_ps [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$config -max $outside_ps [get_ports {scan_in[19]}]
set_input_delay {*}$config -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$config -max $outside_ps [get_ports {scan_out[19]}]
set_output_delay {*}$config -min 0 [get_ports {scan_out[19]}]

# core interfaces, which feed only the data pins that shift ignores
set core_inputs [get_ports {req_valid req_data[*] cpl_* inv_valid inv_data[*] rrq_credit iss_credit}]
set core_outputs [get_ports {req_ready inv_ready inv_done rrq_valid rrq_data[*] rrq_open iss_valid iss_data[*] iss_open}]
set_input_delay {*}$core -max $outside_ps $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $outside_ps $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# control port
set_input_delay {*}$config -max $outside_ps [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$config -min 0 [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_output_delay {*}$config -max $outside_ps [get_ports {csr_ack csr_rdata[*]}]
set_output_delay {*}$config -min 0 [get_ports {csr_ack csr_rdata[*]}]
