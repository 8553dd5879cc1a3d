# eru_slice global route: congestion and timing on global routes, repair

source flow/eru_slice/setup.tcl

read_stage 4_cts $timing_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Global route
# The corridor's M4 and M6 blockages stay in the database, so no slice wire takes the
# top's trunk tracks.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_global_routing_layer_adjustment M6 $top_route_adjustment
set_global_routing_layer_adjustment M3 $port_route_adjustment
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair on global routes
set_port_margins clk $early_ports ss ff $port_allowance $hold_margin
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement
unset_port_margins

report_stage
write_flow_checks
save_stage 5_global_route
write_guides $stage_dir/5_global_route.guide
