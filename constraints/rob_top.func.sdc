# CLOCKS
# The 1.1 GHz grade: core_clk at 909 ps.
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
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
# Functional mode holds scan shift off, so the scan muxes pass functional data.
set_case_analysis 0 [get_ports scan_en]

# DRIVE AND LOAD
# The neighbouring blocks drive our pins from their own port registers, a BUFx4 at most.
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

# ASYNCHRONOUS RESETS
# Both resets assert asynchronously and are released through their synchronizers only.
# The bound keeps the raw pin's path to those synchronizers within one core cycle.
set_max_delay 909 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set config [at_mean_arrival cfg_clk]

# requests, west
set_input_delay {*}$core -max 450 [get_ports {req_valid req_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {req_valid req_data[*]}]
set_output_delay {*}$core -max 450 [get_ports req_ready]
set_output_delay {*}$core -min 0 [get_ports req_ready]

# completions, east
set_input_delay {*}$core -max 550 [get_ports {cpl_valid cpl_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {cpl_valid cpl_data[*]}]

# invalidations, east
set_input_delay {*}$core -max 550 [get_ports {inv_valid inv_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {inv_valid inv_data[*]}]
set_output_delay {*}$core -max 550 [get_ports {inv_ready inv_done}]
set_output_delay {*}$core -min 0 [get_ports {inv_ready inv_done}]

# re-requests, east
set_output_delay {*}$core -max 550 [get_ports {rrq_valid rrq_data[*] rrq_open}]
set_output_delay {*}$core -min 0 [get_ports {rrq_valid rrq_data[*] rrq_open}]
set_input_delay {*}$core -max 550 [get_ports rrq_credit]
set_input_delay {*}$core -min 0 [get_ports rrq_credit]

# issue, east
set_output_delay {*}$core -max 500 [get_ports {iss_valid iss_data[*] iss_open}]
set_output_delay {*}$core -min 0 [get_ports {iss_valid iss_data[*] iss_open}]
set_input_delay {*}$core -max 500 [get_ports iss_credit]
set_input_delay {*}$core -min 0 [get_ports iss_credit]

# control port, north
set_input_delay {*}$config -max 2000 [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$config -min 0 [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_output_delay {*}$config -max 2000 [get_ports {csr_ack csr_rdata[*]}]
set_output_delay {*}$config -min 0 [get_ports {csr_ack csr_rdata[*]}]

# scan chains, south: bits 0 to 18 shift on core_clk and bit 19 on cfg_clk
# The chains carry data only in shift mode. Here scan_en is held low, and every scan
# flip-flop and slice takes its scan enable from the scan_en port through buffers and inverter
# pairs alone (the scan enable check on the final netlists), so no flip-flop loads SI and
# nothing captures scan_out. Their setup checks are removed in this mode, and hold stays
# checked. The delays keep the ports constrained; the shift mode's are their budget.
for {set bit 0} {$bit < 19} {incr bit} {
    lappend core_scan_in scan_in\[$bit\]
    lappend core_scan_out scan_out\[$bit\]
}
set_input_delay {*}$core -max 300 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 300 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$config -max 2000 [get_ports {scan_in[19]}]
set_input_delay {*}$config -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$config -max 2000 [get_ports {scan_out[19]}]
set_output_delay {*}$config -min 0 [get_ports {scan_out[19]}]
set_false_path -setup -from [get_ports scan_in[*]]
set_false_path -setup -to [get_ports scan_out[*]]
