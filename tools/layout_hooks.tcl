# The layout tool's own commands that the top's stage scripts call

# Layers that the routers and repairs keep a net to
proc keep_net_layers {layers net_name} {
    set_net_routing -layers $layers [get_nets $net_name]
}

# Setup, hold, slew and load repaired on extracted wires, in rounds that each route and
# extract again and are undone where they lose. The slew margin is a percentage of the
# limit, and nets under case analysis are repaired as well.
proc repair_extracted {rules hold_margin slew_margin} {
    repair_routed_timing -extract_args [list -ext_model_file $rules] \
        -hold_margin $hold_margin -design_args [list -case_ports -slew_margin $slew_margin] \
        -route_args {-verbose 1}
}

# The router's markers on the layout as it stands, in the detailed router's report format
proc write_route_markers {file} {
    drt::check_drc -output_file $file
}

# Repair's price of area for speed, and whether it goes on closing the ends within reach
# while others miss
proc set_repair_prices {area_per_period close_reachable} {
    set_opt_config -area_per_period $area_per_period -close_reachable $close_reachable
}

# Faults in the wiring: opens, dangling pieces and loops, as a count
proc wiring_faults {} {
    check_wiring
}

# Signal wires estimated on the average of several layers
proc estimate_signal_layers {layers} {
    set_wire_rc -signal -layers $layers
}
