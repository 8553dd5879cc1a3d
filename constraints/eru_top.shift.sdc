# eru_top, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Inner names
# The flat netlist joins the levels of a name with dots. Synthesis keeps the modules, so
# there the same names are joined with slashes.
proc inner {command patterns} {
    set found [$command -quiet $patterns]
    if {![llength $found]} {
        set found [$command -quiet [string map {. /} $patterns]]
    }
    return $found
}

# Clocks
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 50 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test inputs
# Shift mode: every scan flop takes its scan input, and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset synchronizers are bypassed, so the reset pins drive the flops.
set_case_analysis 1 [get_ports test_mode]

# Slice outputs
# A slice returns status 0 or 1 only, so it ties ret_status[1] low and its timing model
# has no arc there. The stops' registers behind that pin would otherwise count as
# unconstrained.
set_case_analysis 0 [get_pins {g_slice*u_slice/ret_status[1]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Scan ports
# The tester gets 40% of the shift cycle on each side of a chain. Chain 51 holds the
# hclk flops of the AHB-Lite block, so its ends count from hclk.
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 51} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 4000 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 4000 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$fabric -max 4000 [get_ports {scan_in[51]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[51]}]
set_output_delay {*}$fabric -max 4000 [get_ports {scan_out[51]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[51]}]

# Core ports (west edge of the hub)
# The functional budgets stand, so that every port keeps a setup and a hold check.
set core_inputs [get_ports {cmd*_valid cmd*_data[*]}]
set core_outputs [get_ports {cmd*_ready ret*_valid ret*_data[*]}]
set_input_delay {*}$core -max 345 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 345 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Network links and link reset (router edge)
set link_inputs [get_ports {nreq_credit[*] nrsp_valid[*] nrsp_data[*]}]
set link_outputs [get_ports {nreq_valid[*] nreq_op[*] nreq_data[*] nrsp_credit[*] link_rst_n}]
set_input_delay {*}$core -max 240 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 240 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# AHB-Lite (west edge of the hub)
set fabric [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric -max 750 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 750 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Core reset
# With the synchronizers bypassed, rst_n drives the clear of every reset stage in the hub,
# stops and corner station directly. It is held still during shift, so the path is bounded
# to one shift cycle. It has an input delay of its own, with no clock.
set_input_delay 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $shift_period
# rst_n is held still during shift, so no hold check applies.
set_false_path -hold -from [get_ports rst_n]

# Fabric reset into the core domain
# hresetn also reaches the copier through the bypass. It is held still during shift and
# bounded to one shift cycle.
set_max_delay -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk] $shift_period
# hresetn is held still during shift, so no hold check applies on the way into clk.
set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk]

# Handshake synchronizers
# The clocks stay asynchronous in this mode. Each first stage samples a level from the other
# clock, so its wire is bounded as in the functional mode and has no hold check.
set crossing_bound 690
set to_fabric [inner get_pins {u_hub.u_ahb_regs.*sync.meta*/D}]
set_max_delay -ignore_clock_latency -to $to_fabric $crossing_bound
# Levels from the core domain, sampled by hclk: no hold check.
set_false_path -hold -to $to_fabric
set to_core [inner get_pins {u_hub.u_copier.*sync.meta*/D}]
set_max_delay -ignore_clock_latency -to $to_core $crossing_bound
# Levels from the fabric domain, sampled by clk: no hold check.
set_false_path -hold -to $to_core

# Held table and write data
# The copier reads these fabric registers only after a synchronized request or grant, so
# they are bounded like the synchronizer inputs.
set held [inner get_cells {u_hub.u_ahb_regs.table_entry* u_hub.u_ahb_regs.epoch* u_hub.u_ahb_regs.write_clear* u_hub.u_ahb_regs.write_index* u_hub.u_ahb_regs.write_data*}]
set_max_delay -ignore_clock_latency -from $held -to [get_clocks clk] $crossing_bound
# Held data is sampled long after it last changed: no hold check.
set_false_path -hold -from $held -to [get_clocks clk]
