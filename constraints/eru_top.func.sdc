# eru_top, functional mode (ps, fF)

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
set core_period 690
set fabric_period 1667
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 50 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test inputs
# Functional mode: no shift, and the clock gates are left to their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers are in the path, not bypassed.
set_case_analysis 0 [get_ports test_mode]

# Slice outputs
# A slice returns status 0 or 1 only, so it ties ret_status[1] low and its timing model
# has no arc there. The stops' registers behind that pin would otherwise count as
# unconstrained.
set_case_analysis 0 [get_pins {g_slice*u_slice/ret_status[1]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Core ports (west edge of the hub)
set core [at_mean_arrival clk]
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
# The bus releases hresetn with hclk, so it is timed as a bus input and the block's
# recovery and removal checks see the same budget.
set fabric [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric -max 750 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 750 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan ports
# Chain 51 holds the hclk flops of the AHB-Lite block, and the others clk flops, so the
# ends of chain 51 count from hclk.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 51} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 345 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 345 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$fabric -max 345 [get_ports {scan_in[51]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[51]}]
set_output_delay {*}$fabric -max 345 [get_ports {scan_out[51]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[51]}]
# The chains carry data only while scan_en is high. This mode holds it low by the case
# analysis above, so no scan flop ever captures what these paths carry. The vertical
# arm's chains enter slice 4, up to a millimetre from the west edge, so their paths are
# given four cycles, which keeps them constrained without driving repair. The shift mode
# times them in full.
set_multicycle_path -setup 4 -from $scan_inputs
# As above: hold stays at the launch edge.
set_multicycle_path -hold 3 -from $scan_inputs
# The chain ends are read only in shift mode (interface specification, Top-level
# ports), and the vertical arm's end is slice 7, 1.2 mm from the west edge. They get the
# same four cycles.
set_multicycle_path -setup 4 -to $scan_outputs
set_multicycle_path -hold 3 -to $scan_outputs

# Core reset
# rst_n is asserted without regard to clk. With test mode off it only clears the hub's
# reset synchronizer, and that path is bounded to one core cycle. It has an input delay
# of its own, with no clock.
set_input_delay 0 [get_ports rst_n]
set core_reset_sync [inner get_cells {u_hub.u_core_reset_sync.stage*}]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_sync $core_period
# The test bypass is off in this mode, but synthesis merges its multiplexer into other
# gates and the timer still sees rst_n reach every reset stage through it. Those paths
# keep the shift mode's bound, in which they are real.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 10000
# The synchronizer times the release, so no hold check applies from rst_n.
set_false_path -hold -from [get_ports rst_n]

# Reset stages
# The synchronized reset clears every reset stage of the unit at once, and only the hub's
# first stage has a high input when the clear is released. Every other stage still sees
# a low input at the first clock edge after the release, since it is fed from that first
# stage or a stage behind it, so its release may land up to the second edge. An assertion
# in eru_reset_pipe checks that low input in every bench run.
# The stops' stages are told apart by the slice index in their names, since the netlists
# escape the brackets of those names in different ways.
proc stop_reset_stages {first last} {
    set found {}
    foreach cell [inner get_cells {g_slice*u_stop.u_reset_pipe.chain*}] {
        if {[regexp {g_slice.(\d+)} [get_full_name $cell] -> index] && $index >= $first && $index <= $last} {
            lappend found $cell
        }
    }
    return $found
}
set clear_stages [concat [inner get_cells {u_hub.u_hub_reset.chain* u_corner.u_reset_pipe.chain*}] \
    [stop_reset_stages 0 3]]
set_multicycle_path -setup 2 -from $core_reset_sync -to $clear_stages
# As above: removal is still checked at the edge of the release.
set_multicycle_path -hold 1 -from $core_reset_sync -to $clear_stages

# The far stops' stages are fed from the corner's stage, which is itself still low at the
# second edge, so their release may land up to the third edge. The clear crosses both
# arms to reach them, about 1 mm. An assertion in eru_top checks the corner's output at the
# first two edges in every bench run.
set far_clear_stages [stop_reset_stages 4 7]
set_multicycle_path -setup 3 -from $core_reset_sync -to $far_clear_stages
set_multicycle_path -hold 2 -from $core_reset_sync -to $far_clear_stages

# Fabric reset into the core domain
# hresetn reaches the core domain only through its own reset synchronizer. It changes with
# hclk, so the path is bounded to one hclk cycle from the bus's launch.
set_max_delay -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk] $fabric_period
# The synchronizer times the release, so no hold check applies on the way into clk.
set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk]

# Handshake synchronizers
# Each first stage samples a level from the other clock. Its wire is bounded to one core
# cycle, so that the synchronizer latency stays as specified.
set crossing_bound $core_period
set to_fabric [inner get_pins {u_hub.u_ahb_regs.*sync.meta*/D}]
set_max_delay -ignore_clock_latency -to $to_fabric $crossing_bound
# Levels from the core domain, sampled by hclk: no hold check.
set_false_path -hold -to $to_fabric
set to_core [inner get_pins {u_hub.u_copier.*sync.meta*/D}]
set_max_delay -ignore_clock_latency -to $to_core $crossing_bound
# Levels from the fabric domain, sampled by clk: no hold check.
set_false_path -hold -to $to_core

# Held table and write data
# The fabric domain keeps the table, the epoch and the write registers still while the
# grant or the write request is up, and the copier reads them only after that level has
# passed its synchronizer. One core cycle of wire has then always settled.
set held [inner get_cells {u_hub.u_ahb_regs.table_entry* u_hub.u_ahb_regs.epoch* u_hub.u_ahb_regs.write_clear* u_hub.u_ahb_regs.write_index* u_hub.u_ahb_regs.write_data*}]
set_max_delay -ignore_clock_latency -from $held -to [get_clocks clk] $crossing_bound
# Held data is sampled long after it last changed: no hold check.
set_false_path -hold -from $held -to [get_clocks clk]
