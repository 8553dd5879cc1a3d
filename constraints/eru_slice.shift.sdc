# eru_slice, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clock
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 50 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register file has a typical view only, so its own delays get 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Test inputs
# Shift mode: every scan flop takes its scan input, and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: test mode on.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# The same shares as in the functional mode: the top's part of each boundary path is held
# to 60% of the shift cycle, counted from the mean clock arrival at the slice's registers.
set outside [at_mean_arrival clk]
set input_delay [expr {0.60 * $period}]
set output_delay [expr {0.60 * $period}]

# Scan chains
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max $input_delay $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $output_delay $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Command, return and error lines (east edge)
set stop_inputs [get_ports {rst_n cmd_valid cmd_data[*] ret_credit}]
set stop_outputs [get_ports {cmd_credit ret_valid[*] ret_tag[*] ret_status[*] ret_data[*] err_event[*]}]
set_input_delay {*}$outside -max $input_delay $stop_inputs
set_input_delay {*}$outside -min 0 $stop_inputs
set_output_delay {*}$outside -max $output_delay $stop_outputs
set_output_delay {*}$outside -min 0 $stop_outputs

# Network links (north edge)
set link_inputs [get_ports {nreq_credit nrsp_valid nrsp_data[*]}]
set link_outputs [get_ports {nreq_valid nreq_op[*] nreq_data[*] nrsp_credit}]
set_input_delay {*}$outside -max $input_delay $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max $output_delay $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs
