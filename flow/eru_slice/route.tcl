# eru_slice detailed route

source flow/eru_slice/setup.tcl

read_stage 5_global_route $timing_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Detailed route
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
set violations [drc_count $stage_dir/drc.rpt]
utl::report "Detailed route: $violations violations"

# Written before extraction, which drops the router's patches
set unrouted [unrouted_nets]
set wiring [check_wiring]
save_stage 5_route

# Timing on extracted wires, for the ECO to start from
extract_parasitics -ext_model_file $extraction_rules
write_spef $stage_dir/5_route.spef
read_spef $stage_dir/5_route.spef
read_constraints
set_propagated_clock [all_clocks]
read_spef $stage_dir/5_route.spef
report_clock_tree $stage_dir/clock.rpt
report_stage
write_flow_checks drc_violations $violations unrouted_nets $unrouted wiring_faults $wiring
