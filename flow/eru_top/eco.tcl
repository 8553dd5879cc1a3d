# eru_top repair of the router's last violations, fillers and the final database

source flow/eru_top/setup.tcl

read_top_stage 5_route
read_built_constraints
set block [ord::get_db_block]

# Nets named at the violations of a router report
proc violation_nets {file} {
    set names {}
    set in [open $file]
    foreach line [split [read $in] \n] {
        if {[regexp {srcs:(.*)} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(.+)$} $source -> name]} { dict set names $name 1 }
            }
        }
    }
    close $in
    dict keys $names
}

# Repair of the last violations
# The nets at each violation lose their wires and are routed again, with everything
# else in place, for as long as a round takes some off. On the first layout to route
# nearly clean, one round took 16 violations to 10, the short between two signal nets
# among them, and extraction then accepted the layout.
proc repair_violations {report rounds} {
    set block [ord::get_db_block]
    set violations [drc_count $report]
    for {set round 1} {$round <= $rounds && $violations > 0} {incr round} {
        set names [violation_nets $report]
        global_route -start_incremental
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr ::eco_nets
        }
        global_route -end_incremental
        detailed_route -output_drc $::stage_dir/drc.rpt -verbose 1
        set report $::stage_dir/drc.rpt
        set before $violations
        set violations [drc_count $report]
        utl::report "Repair round $round: [llength $names] nets routed again, $violations violations"
        if {$violations >= $before} break
    }
    if {$report ne "$::stage_dir/drc.rpt"} { file copy -force $report $::stage_dir/drc.rpt }
    return $violations
}
set eco_rounds 3
set eco_nets 0
set violations [repair_violations [file dirname $stage_dir]/5_route/drc.rpt $eco_rounds]

# Timing on extracted wires
# The link nets were held as placed so far. Hold at FF on the far slices' link inputs
# missed by up to 13 ps on run 21, and only a buffer on those nets mends it, so they are
# freed for the repair. The port buffers stay.
foreach inst [slices_in_order] {
    foreach pin [$inst getITerms] {
        if {![regexp {^(nreq|nrsp)_} [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
        [$pin getNet] setDoNotTouch 0
    }
}
# The trunk's repeaters were held from repair so that each bit kept its stations. Routed,
# they may be sized, while their nets keep their wires.
set freed 0
foreach inst [$block getInsts] {
    if {[regexp {^(trunk|return)_(repeater|root)} [$inst getName]]} {
        $inst setDoNotTouch 0
        incr freed
    }
}
utl::report "Repeaters free for sizing: $freed"
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# On run 22 sign-off read hold at FF 22 ps below the flow's figure on the same layout,
# and 982 pins over the slew limit where the flow counted 6, nine in ten of them scan
# enables, which are constant in both modes and were left out of the repair.
set eco_hold_margin 25
set eco_slew_margin 20
repair_extracted $extraction_rules $eco_hold_margin $eco_slew_margin
write_route_markers $stage_dir/repair_drc.rpt
set violations [repair_violations $stage_dir/repair_drc.rpt $eco_rounds]
utl::report "After timing repair: $violations violations"

# Fillers
filler_placement $filler_cells
global_connect
check_placement

# Final database, written before extraction, which drops the router's patches
set unrouted [unrouted_nets]
set wiring [wiring_faults]
save_stage 6_final
write_verilog $stage_dir/6_final.v

# Timing on extracted wires
# M8 and M9 have no resistance in the platform. They carry only the grid, but the
# extraction and later reports read them, so they get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# Extraction refuses a layout with shorts. The stage then still ends, with the faults
# in its checks and timing on placement estimates, so that a first GDS can be judged.
set extraction_refused 0
if {[catch {extract_parasitics -ext_model_file $extraction_rules} message]} {
    set extraction_refused 1
    utl::warn FLW 3 "no extraction ($message); timing below is on placement estimates"
    read_built_constraints
    estimate_parasitics -placement
} else {
    write_spef $stage_dir/6_final.spef
    read_spef $stage_dir/6_final.spef
    read_built_constraints
    read_spef $stage_dir/6_final.spef
}
report_clock_tree $stage_dir/clock.rpt
report_stage
drop_clock_probes
write_flow_checks drc_violations $violations unrouted_nets $unrouted wiring_faults $wiring \
    extraction_refused $extraction_refused eco_nets $eco_nets
