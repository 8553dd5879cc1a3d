# eru_slice ECO on the routed database: hold and setup on extracted wires, the touched
# nets routed again, fillers and the final database

source flow/eru_slice/setup.tcl

read_stage 5_route $timing_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extracted wires
# The SDC is read again on them, as sign-off does, so that the port budgets count from
# the register nearest the mean of the extracted tree. The SPEF is read again after it,
# since a load set later is timed wrongly until then.
extract_parasitics -ext_model_file $extraction_rules
write_spef $stage_dir/eco_start.spef
read_spef $stage_dir/eco_start.spef
read_constraints
set_propagated_clock [all_clocks]
read_spef $stage_dir/eco_start.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set_port_margins clk $early_ports ss ff $port_allowance $hold_margin

# Cells as routed
set routed [dict create]
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair: hold at both corners to the flow's margin, then setup
global_route -start_incremental
set instances_before [llength [$block getInsts]]
set port_holds [pad_port_holds $early_ports $port_hold_masters $hold_margin $port_allowance 0]
utl::report "Port hold buffers: $port_holds"
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup

# Command input paths
# Hold buffers sized on placement estimates and the repairs' own resizing can leave
# these paths with hold to spare and setup short, or the other way round. The register
# and every buffer between it and its port are sized again, each in turn, to the size
# and threshold that gives the largest of the smaller of its two margins, as measured
# at both corners. A faster register gains on both: an SLVT flop has a shorter setup
# and a shorter hold time. The hold of its scan input, from the flop before it in the
# chain, counts too, and so does the hold of the scan input that it drives, since a
# faster register shortens that path.
proc path_margin {data scan next hold_target setup_target} {
    set margin [expr {min([port_slack $data min] - $hold_target, [port_slack $data max] - $setup_target,
        [port_slack $scan min] - $hold_target)}]
    foreach pin $next {
        set margin [expr {min($margin, [port_slack $pin min] - $hold_target)}]
    }
    return $margin
}

proc balance_port_path {pin flop_masters buffer_masters hold_target setup_target} {
    set db [ord::get_db]
    set data [get_pins [$pin getName]]
    set scan [get_pins [[[$pin getInst] findITerm SI] getName]]
    set next {}
    foreach end [get_fanout -from [get_pins [[[$pin getInst] findITerm QN] getName]] -endpoints_only] {
        if {[string match */SI [get_full_name $end]]} { lappend next $end }
    }
    set choices [list [list [$pin getInst] $flop_masters]]
    set net [$pin getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        lappend choices [list [$driver getInst] $buffer_masters]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set resized 0
    foreach pass {1 2} {
        foreach choice $choices {
            lassign $choice inst masters
            set before [$inst getMaster]
            set best $before
            set margin [path_margin $data $scan $next $hold_target $setup_target]
            if {$margin >= 0} { return $resized }
            foreach name $masters {
                $inst swapMaster [$db findMaster $name]
                set trial [path_margin $data $scan $next $hold_target $setup_target]
                if {$trial > $margin + 0.05} {
                    set margin $trial
                    set best [$inst getMaster]
                }
            }
            if {$best ne $before} { incr resized }
            $inst swapMaster $best
        }
    }
    return $resized
}
set flop_masters {}
set buffer_masters {}
foreach vt {SL L R} {
    foreach size {1 2 3 4} { lappend flop_masters SDFHx${size}_ASAP7_75t_$vt }
    foreach size {2 3 4f} { lappend buffer_masters BUFx${size}_ASAP7_75t_$vt }
}
set resized 0
dict for {net flops} [port_flops $early_ports] {
    dict for {name clock} $flops {
        set flop [$block findInst $name]
        if {![string match SDFH* [[$flop getMaster] getName]]} continue
        incr resized [balance_port_path [$flop findITerm D] $flop_masters $buffer_masters $hold_margin $port_allowance]
    }
}
utl::report "Command input paths: $resized cells sized again"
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

# Timing on extracted wires, with the SDC's margins alone
extract_parasitics -ext_model_file $extraction_rules
write_spef $stage_dir/6_final.spef
read_spef $stage_dir/6_final.spef
unset_port_margins
read_constraints
set_propagated_clock [all_clocks]
read_spef $stage_dir/6_final.spef
report_clock_tree $stage_dir/clock.rpt
report_stage
write_flow_checks drc_violations $violations unrouted_nets $unrouted wiring_faults $wiring eco_cells $eco_cells
