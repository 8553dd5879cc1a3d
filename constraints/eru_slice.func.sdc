# eru_slice, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clock
set period 690
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register file has a typical view only, so its own delays get 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Test inputs
# Functional mode: no shift, and the clock gates are left to their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test mode off.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
# The top drives every pin from a buffer and loads every output with up to 10 fF of wire.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# Delays count from the mean clock arrival at the slice's registers. The command inputs
# and the return outputs cross a whole arm in the top, through the stop's lane tap or
# four insert gates, so the top gets 75% of the cycle on them: cmd_* arrive at 517.5 ps
# and ret_* are due at 172.5 ps. Every other port gives the top 60%: inputs arrive at
# 414 ps and outputs are due at 276 ps. Worst top parts at SS, from 40 ps per 100 um on
# M6 and M7, 50 on M4, 75 ps clock to output, 20 setup, 30 skew (derivation in
# doc/budgets.rst):
#
#   ports                      far end in the top                    worst path        top part  budget
#   cmd_valid, cmd_data        hub lane or corner register, lane tap v3: 673 um M7         470     518
#   rst_n, ret_credit          stop reset stage, return buffer       70 um M4              140     414
#   nrsp_*, nreq_credit        top port, 240 ps outside              150 um M4, buffer     365     414
#   ret_*                      hub return or corner, 4 insert gates  v3: 673 um M7         455     518
#   cmd_credit, err_event      hub or corner register                v3: 673 um M7         354     414
#   nreq_*, nrsp_credit        top port, 240 ps outside              150 um M4, buffer     365     414
#   scan_in, scan_out          next slice or top scan port           shift mode only         -       -
set outside [at_mean_arrival clk]
set input_delay [expr {0.60 * $period}]
set output_delay [expr {0.60 * $period}]
set command_delay [expr {0.75 * $period}]
set return_delay [expr {0.75 * $period}]

# Command and return channels (east edge)
set command_inputs [get_ports {cmd_valid cmd_data[*]}]
set return_outputs [get_ports {ret_valid[*] ret_tag[*] ret_status[*] ret_data[*]}]
set_input_delay {*}$outside -max $command_delay $command_inputs
set_input_delay {*}$outside -min 0 $command_inputs
set_output_delay {*}$outside -max $return_delay $return_outputs
set_output_delay {*}$outside -min 0 $return_outputs

# Reset, credits and errors (east edge)
set stop_inputs [get_ports {rst_n ret_credit}]
set stop_outputs [get_ports {cmd_credit err_event[*]}]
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

# Scan chains
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max $input_delay $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $output_delay $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
