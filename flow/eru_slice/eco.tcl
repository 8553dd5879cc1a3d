# eru_slice ECO on the routed database: hold and setup on extracted wires, the touched
# nets routed again, fillers and the final database

source flow/eru_slice/setup.tcl

read_stage 5_route $timing_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extracted wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $stage_dir/eco_start.spef
read_spef $stage_dir/eco_start.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Cells as routed
set routed [dict create]
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair: hold at both corners to the flow's margin, then setup
global_route -start_incremental
set instances_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup
set eco_cells [expr {[llength [$block getInsts]] - $instances_before}]
detailed_placement
check_placement

# Nets whose pins were added, resized or moved lose their wires, so that the router
# draws them anew from the updated guides.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $routed $name] && [dict get $routed $name] eq $now} continue
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::report "ECO: $eco_cells cells added, [dict size $touched] nets to route again"
global_route -end_incremental

# Detailed route of the touched nets
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
set violations [drc_count $stage_dir/drc.rpt]
utl::report "ECO route: $violations violations"

# Fillers
filler_placement $filler_cells
global_connect
check_placement

# Final database, written before extraction, which drops the router's patches
set unrouted [unrouted_nets]
set wiring [check_wiring]
save_stage 6_final
write_verilog $stage_dir/6_final.v

# Timing on extracted wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $stage_dir/6_final.spef
read_spef $stage_dir/6_final.spef
report_clock_tree $stage_dir/clock.rpt
report_stage
write_flow_checks drc_violations $violations unrouted_nets $unrouted wiring_faults $wiring eco_cells $eco_cells
