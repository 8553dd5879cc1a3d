# eru_top detailed route

source flow/eru_top/setup.tcl

# Entry condition
# A global route that is not ready (overflow, or setup at SS beyond the reach of repair)
# is still routed, for a first layout and sign-off run, but in a bounded number of
# rounds, since the router would else go on for hours on what cannot close. A time limit
# would end at a different place on a busier machine. Run 17's eight rounds ended at 1,137
# violations besides those at the notch, still falling.
set route_rounds_not_ready 24
set checks [open [file dirname $stage_dir]/5_global_route/5_global_route.checks]
set found [dict create]
foreach line [split [read $checks] \n] {
    if {[regexp {^(\S+) (\S+)$} $line -> item value]} { dict set found $item $value }
}
close $checks
set rounds {}
if {[dict get $found global_route_overflow] > 0 || [dict get $found setup_wns_ss] < -$route_setup_reach} {
    utl::warn FLW 2 "global route not ready: overflow [dict get $found global_route_overflow],\
        setup [dict get $found setup_wns_ss] ps at SS; routing in at most $route_rounds_not_ready rounds"
    set rounds [list -droute_end_iter $route_rounds_not_ready]
}

read_top_stage 5_global_route
read_built_constraints

# Detailed route
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1 {*}$rounds
set violations [drc_count $stage_dir/drc.rpt]
utl::report "Detailed route: $violations violations"

# The router ends a call once its count stops falling fast, and a further call from
# where it stopped goes on: on run 18 a second call took 4,285 violations to 1,430 in
# three minutes, and on run 19 123 to 17 in five. A third took 29 to 12 in half an hour
# on run 20, so the last few are left to the repair stage.
set route_calls 2
for {set call 2} {$call <= $route_calls && $violations > 0} {incr call} {
    detailed_route -output_drc $stage_dir/drc.rpt -verbose 1 {*}$rounds
    set before $violations
    set violations [drc_count $stage_dir/drc.rpt]
    utl::report "Detailed route, call $call: $violations violations"
    if {$violations > 0.9 * $before} break
}

# Routed database, before the repair of the last violations
save_stage 5_route
estimate_parasitics -placement
report_stage
drop_clock_probes
write_flow_checks route_violations $violations
