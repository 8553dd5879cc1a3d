# eru_top repair of the router's last violations, fillers and the final database

source flow/eru_top/setup.tcl

read_top_stage 5_route
read_built_constraints
set block [ord::get_db_block]

# Parasitics from sign-off's extractor
# The layout tool's own extraction read run 35d's routed top 54 ps better at SS than
# sign-off (-128.7 against -182.5 ps), and its clock at FF up to 28 ps early, so the
# stage met a hold margin of 10 ps where sign-off read a miss of 0.5 ps. The late steps
# below time the layout on OpenROAD's extraction (flow/lib/extract.tcl), which gave
# sign-off's SPEF byte for byte on that layout: the database goes out as a DEF, and the
# SPEF comes back to the timer.
proc signoff_parasitics {name} {
    set def $::stage_dir/$name.def
    set spef $::stage_dir/$name.spef
    if {$name ne "6_final"} { write_def $def }
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    set ::env(EXTRACT_LEFS) $::macro_lef
    exec $::env(EXTRACT_TOOL) -no_init -no_splash -exit flow/lib/extract.tcl > $::stage_dir/$name.extract.log 2>@1
    if {![file exists $spef]} {
        error "no SPEF from the extraction of $def: see $::stage_dir/$name.extract.log"
    }
    read_spef $spef
    read_built_constraints
    read_spef $spef
    return $spef
}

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

# Nets whose wires come within margin um of a violation of a router report
proc neighbour_nets {file margin} {
    set block [ord::get_db_block]
    set boxes {}
    set in [open $file]
    foreach line [split [read $in] \n] {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [list [dbu [expr {$x0 - $margin}]] [dbu [expr {$y0 - $margin}]] \
                [dbu [expr {$x1 + $margin}]] [dbu [expr {$y1 + $margin}]]]
        }
    }
    close $in
    set names {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
        set box [[$net getWire] getBBox]
        foreach corners $boxes {
            lassign $corners x0 y0 x1 y1
            if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
                lappend names [$net getName]
                break
            }
        }
    }
    return $names
}

# Keep-outs in a slice's edge
# The slice's abstract leaves M2 and M3 open in the last few nm inside its outline,
# beside the pins, and on run 35 the router's last shorts lay there, between the nets
# of neighbouring ret_data and ret_tag pins. Each M2 or M3 violation inside a slice's
# outline gets a blockage on its layer around it, clipped to the outline, so that the
# nets leave the pins on M4.
set sliver_margin 0.2
proc sliver_keepouts {report} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set slices {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend slices $inst }
    }
    set count 0
    set in [open $report]
    foreach line [split [read $in] \n] {
        if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (M2|M3)} $line \
            -> x0 y0 x1 y1 layer]} continue
        set x0 [dbu [expr {$x0 - $::sliver_margin}]]
        set y0 [dbu [expr {$y0 - $::sliver_margin}]]
        set x1 [dbu [expr {$x1 + $::sliver_margin}]]
        set y1 [dbu [expr {$y1 + $::sliver_margin}]]
        foreach inst $slices {
            set outline [$inst getBBox]
            set cx [expr {($x0 + $x1) / 2}]
            set cy [expr {($y0 + $y1) / 2}]
            if {$cx < [$outline xMin] || $cx > [$outline xMax] || $cy < [$outline yMin] || $cy > [$outline yMax]} continue
            set box [list [expr {max($x0, [$outline xMin])}] [expr {max($y0, [$outline yMin])}] \
                [expr {min($x1, [$outline xMax])}] [expr {min($y1, [$outline yMax])}]]
            foreach name {M2 M3} {
                odb::dbObstruction_create $block [$tech findLayer $name] {*}$box
            }
            utl::report "Edge keep-out: [$inst getName] at [lmap value $box { format %.3f [um $value] }]"
            incr count
            break
        }
    }
    close $in
    return $count
}

# Repair of the last violations
# The nets at each violation lose their wires and are routed again, with everything
# else in place, for as long as a round takes some off. On the first layout to route
# nearly clean, one round took 16 violations to 10, the short between two signal nets
# among them, and extraction then accepted the layout. Where a round takes none off,
# the next frees every net whose wires come near a violation, in a wider box each time.
# On run 35 three M3 shorts beside the slices' ret_data pins outlived every round of
# their own nets, and one round of the nets within 1.5 um took them to one.
set neighbour_margins {1.5 3.0 5.0}
proc repair_violations {report rounds} {
    set block [ord::get_db_block]
    set violations [drc_count $report]
    set widened 0
    for {set round 1} {$round <= 2 * $rounds && $violations > 0} {incr round} {
        if {$widened == 0} {
            set names [violation_nets $report]
        } else {
            set names [neighbour_nets $report [lindex $::neighbour_margins [expr {$widened - 1}]]]
        }
        incr ::keepouts [pin_keepouts $report]
        incr ::keepouts [sliver_keepouts $report]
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
        if {$violations >= $before} {
            if {$widened == [llength $::neighbour_margins]} break
            incr widened
        }
    }
    if {$report ne "$::stage_dir/drc.rpt"} { file copy -force $report $::stage_dir/drc.rpt }
    return $violations
}
# Keep-outs at slice pins
# On run 26 the router's last violations were all at the far slices' link pins. The
# router came over the slice's corridor on M6 or M4, which the abstract leaves open, and
# dropped onto the pin with a via whose M5 pad reaches past the pin into the slice's own
# wires beside it. Each slice pin at a violation gets V4 and V5 blockages just inside the
# outline, so that its wire leaves the pin on M5 and turns in the channel.
set pin_keepout_width 0.3
set pin_keepout_depth 0.4
proc pin_keepouts {report} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set done [dict create]
    set in [open $report]
    set lines [split [read $in] \n]
    close $in
    foreach line $lines {
        if {![regexp {srcs:(.*)} $line -> sources]} continue
        set net_name ""
        set inst_name ""
        foreach source $sources {
            regexp {^net:(.+)$} $source -> net_name
            regexp {^inst:(.+)$} $source -> inst_name
        }
        set inst [$block findInst [string map {\\ {}} $inst_name]]
        set net [$block findNet $net_name]
        if {$inst eq "NULL" || $net eq "NULL" || ![[$inst getMaster] isBlock]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $inst} continue
            set key [$inst getName]/[[$iterm getMTerm] getName]
            if {[dict exists $done $key]} continue
            set pin [$iterm getBBox]
            set outline [$inst getBBox]
            set width [dbu $::pin_keepout_width]
            set depth [dbu $::pin_keepout_depth]
            set x0 [expr {[$pin xMin] - $width}]
            set x1 [expr {[$pin xMax] + $width}]
            set y0 [expr {[$pin yMin] - $width}]
            set y1 [expr {[$pin yMax] + $width}]
            if {[$pin yMin] == [$outline yMin]} {
                set box [list $x0 [$outline yMin] $x1 [expr {[$outline yMin] + $depth}]]
            } elseif {[$pin yMax] == [$outline yMax]} {
                set box [list $x0 [expr {[$outline yMax] - $depth}] $x1 [$outline yMax]]
            } elseif {[$pin xMin] == [$outline xMin]} {
                set box [list [$outline xMin] $y0 [expr {[$outline xMin] + $depth}] $y1]
            } elseif {[$pin xMax] == [$outline xMax]} {
                set box [list [expr {[$outline xMax] - $depth}] $y0 [$outline xMax] $y1]
            } else {
                continue
            }
            foreach layer {V4 V5} {
                odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
            }
            dict set done $key 1
            utl::report "Pin keep-out: $key at [lmap value $box { format %.3f [um $value] }]"
        }
    }
    dict size $done
}
set eco_rounds 3
set eco_nets 0
set keepouts 0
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

# Scan enables and test mode on extracted wires
# The scan enables are under case analysis in the repair above, and on run 26 up to
# 327 ps reached the hub's flops once it was lifted. They are repaired again with it
# lifted, as in placement, and the changed nets routed. Test mode is lifted with them,
# since sign-off read 288 ps at slice 0's test_mode pin on run 33a, where the flow read
# 55 ps under case analysis and 264 ps without.
set instances_before [llength [$block getInsts]]
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $eco_slew_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
global_route -end_incremental
detailed_route -output_drc $stage_dir/slew_drc.rpt -verbose 1
utl::report "Scan enable repair: [expr {[llength [$block getInsts]] - $instances_before}] cells added"

# Lane selects of the far arm at double spacing
# A far lane select crosses each far slice as one M7 stretch of about 170 um between
# repeaters and then fans out to the whole tap of its stop, so that it arrives last of
# all command bits. On run 35d the paths from the corner station's selects into slices
# 6 and 7 were 250 of the 530 ends that missed at sign-off, 21 of its 25 ns, and the
# stretches' neighbours made most of their capacitance (see the run record "Top: the
# trunk's wire estimates against sign-off's extraction"). The long nets on those paths
# that still miss are routed again with twice the spacing on M6 and M7. On run 35d's
# final database that was 48 nets, and sign-off's extraction then read the worst of
# these paths 34 ps better. All the late nets of 40 um or more (571) at that spacing
# did not route: the far arm's M7 is three quarters full.
set spaced_starts {u_corner.lane_select_out*}
set spaced_length 100.0
signoff_parasitics spacing
set spaced [dict create]
foreach end [find_timing_paths -from [get_pins $spaced_starts/CLK] -path_delay max -scene ss \
        -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.0] {
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
        if {$net eq "NULL" || [$net getWire] eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[um [[$net getWire] getLength]] >= $spaced_length} { dict set spaced [$net getName] $net }
    }
}
if {[dict size $spaced]} {
    create_ndr -name select_spacing -spacing {M6:M7 *2}
    global_route -start_incremental
    dict for {name net} $spaced {
        assign_ndr -ndr select_spacing -net $name
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $stage_dir/spacing_drc.rpt -verbose 1
}
utl::report "Select spacing: [dict size $spaced] nets routed again at twice the spacing,\
    [drc_count $stage_dir/spacing_drc.rpt] violations"

# Hold left after the rounds
# A round of the repair above is undone whole when its route brings violations. On run 35
# all five were, which left 198 link outputs of the slices short of hold at FF, by up to
# 20 ps. What still misses the margin here is buffered and routed, on sign-off's
# extraction, and the router's violations are repaired below with the rest. The margin
# covers what the later reroutes, fillers and supply stacks move.
set late_hold_margin 5
signoff_parasitics hold
set instances_before [llength [$block getInsts]]
global_route -start_incremental
repair_timing -hold -hold_margin $late_hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $stage_dir/hold_drc.rpt -verbose 1
utl::report "Hold repair after the rounds: [expr {[llength [$block getInsts]] - $instances_before}] cells added"

# Stretches over the slew limit at sign-off
# Sign-off's extraction puts each segment's coupling on its far node, and on run 29 it
# read the trunk's slowest stretches up to 21% above the flow's own slew. Every net that
# still reads over the limit less the repair's margin is routed again on its own. Those
# stretches had gone round on M6, up to 300 um of wire for 170, beside other lanes, where
# repair can neither buffer them (no row lies between the vertical arm's channels) nor
# size them by much (BUFx16f took 9 ps off 449).
set slew_limit 320
set reroute_slew [expr {$slew_limit * (100 - $eco_slew_margin) / 100.0}]
proc worst_load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
        }
    }
    return $worst
}
set reroute_nets {}
if {[catch {extract_parasitics -for_timing -ext_model_file $extraction_rules} message]} {
    utl::warn FLW 4 "no extraction for the slew reroute ($message)"
} else {
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [$net getNonDefaultRule] ne "NULL"} continue
        if {[worst_load_slew $net] > $reroute_slew} { lappend reroute_nets $net }
    }
}
foreach net $reroute_nets {
    utl::report [format "Slew reroute: %s, %.1f ps, %.1f um" [$net getName] [worst_load_slew $net] \
        [um [[$net getWire] getLength]]]
}

# ASAP7's M6 and M7 take no wire of twice the width, so the router draws these nets at the
# least width (DRT-9973). The rule still has the global route count two tracks for each,
# and it then routes the nets around the congestion again with them (GRT-0752). In a
# probe on run 29 the router so reached no violation in its second pass, where a plain
# reroute needed eighteen and cost 3 ps of setup.
if {[llength $reroute_nets]} {
    create_ndr -name slew_reroute -width {M6:M7 *2}
    foreach net $reroute_nets {
        assign_ndr -ndr slew_reroute -net [$net getName]
    }
    global_route -start_incremental
    foreach net $reroute_nets {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $stage_dir/reroute_drc.rpt -verbose 1
}
utl::report "Slew reroute: [llength $reroute_nets] nets over [format %.0f $reroute_slew] ps"

write_route_markers $stage_dir/repair_drc.rpt
set violations [repair_violations $stage_dir/repair_drc.rpt $eco_rounds]
utl::report "After timing repair: $violations violations"

# Fillers
filler_placement $filler_cells
global_connect
check_placement

# Supply stacks
# The grid's via stacks are narrowed on the routed database, inside the footprint that
# the router kept clear. The M3 to M8 stacks keep four rows of cuts, so that their M4 and
# M6 pads stay within the widths allowed across those layers (0.48 and 0.64 um), and the
# stacks from M9 into the slices take the small V6 cut in five columns, where the wide V6
# rule set its cuts 34 nm apart against the 45 nm that V6 spacing asks. Built into the
# grid stage instead (run 31), the same vias gave another placement and 62 ps less setup.
set stack_rows 4
set stack_columns 5

# A fixed via with fewer rows of cuts, centred where the old ones were
proc fewer_rows {via rows} {
    set block [ord::get_db_block]
    set cuts {}
    set metals {}
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
            lappend cuts $box
        } else {
            lappend metals $box
        }
    }
    set centers [lsort -integer -unique [lmap box $cuts {expr {([$box yMin] + [$box yMax]) / 2}}]]
    set old_rows [llength $centers]
    if {$old_rows <= $rows} { return $via }
    set pitch [expr {[lindex $centers 1] - [lindex $centers 0]}]
    set name [regsub {_[0-9]+_1_} [$via getName] "_${rows}_1_"]
    set narrow [$block findVia $name]
    if {$narrow ne "NULL"} { return $narrow }
    set narrow [odb::dbVia_create $block $name]
    set shrink [expr {($old_rows - $rows) * $pitch / 2}]
    foreach box $metals {
        odb::dbBox_create $narrow [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $shrink}] \
            [$box xMax] [expr {[$box yMax] - $shrink}]
    }
    set box [lindex $cuts 0]
    set half [expr {([$box yMax] - [$box yMin]) / 2}]
    set columns [lsort -unique [lmap box $cuts {list [$box xMin] [$box xMax]}]]
    for {set row 0} {$row < $rows} {incr row} {
        set center [expr {int(($row - ($rows - 1) / 2.0) * $pitch)}]
        foreach column $columns {
            odb::dbBox_create $narrow [$box getTechLayer] [lindex $column 0] [expr {$center - $half}] \
                [lindex $column 1] [expr {$center + $half}]
        }
    }
    return $narrow
}

# A generated via with other parameters, under a rule that may differ from its own
proc regenerated {via name rule changes} {
    set block [ord::get_db_block]
    set narrow [$block findVia $name]
    if {$narrow ne "NULL"} { return $narrow }
    set params [$via getViaParams]
    foreach {setting value} $changes {
        $params set$setting $value
    }
    set narrow [odb::dbVia_create $block $name]
    $narrow setViaGenerateRule [[ord::get_db_tech] findViaGenerateRule $rule]
    $narrow setViaParams $params
    return $narrow
}

set replacement [dict create]
foreach via [$block getVias] {
    set name [$via getName]
    if {[regexp {^VIA(34|45)_([0-9]+)_1_} $name -> layers rows] && $rows > $stack_rows} {
        dict set replacement $name [fewer_rows $via $stack_rows]
    } elseif {[regexp {^via(6_7|7_8)_90_([0-9]+)_([0-9]+)_1_} $name -> layers width rows] && $rows > $stack_rows} {
        set rule [[$via getViaGenerateRule] getName]
        dict set replacement $name [regenerated $via [regsub {_[0-9]+_1_114} $name "_${stack_rows}_1_114"] $rule \
            [list NumCutRows $stack_rows]]
    } elseif {[regexp {^via6_7_([0-9]+)_([0-9]+)_([0-9]+)_([0-9]+)_[0-9]+_([0-9]+)$} $name -> width height rows columns pitch] \
            && [[$via getViaGenerateRule] getName] eq "M7_M6widePWR1p152"} {
        # The small cut at the stack's pitch, with the M6 pad as wide as before
        set params [$via getViaParams]
        set columns [expr {min($columns, $stack_columns)}]
        set old_width [expr {[$params getNumCutCols] * [$params getXCutSize] \
            + ([$params getNumCutCols] - 1) * [$params getXCutSpacing] + 2 * [$params getXBottomEnclosure]}]
        set cut_size [$params getYCutSize]
        set spacing [$params getYCutSpacing]
        set array [expr {$columns * $cut_size + ($columns - 1) * $spacing}]
        dict set replacement $name [regenerated $via "via6_7_${width}_${height}_${rows}_${columns}_[expr {$cut_size + $spacing}]_$pitch" M7_M6 \
            [list XCutSize $cut_size XCutSpacing $spacing NumCutCols $columns \
                XBottomEnclosure [expr {($old_width - $array) / 2}] XTopEnclosure 0 YTopEnclosure 11]]
    } elseif {[regexp {^via(7_8|8_9)_([0-9]+)_288_([0-9]+)_([0-9]+)_} $name -> layers width rows columns] && $columns > $stack_columns} {
        set rule [[$via getViaGenerateRule] getName]
        dict set replacement $name [regenerated $via [regsub {_288_([0-9]+)_[0-9]+_} $name "_288_\\1_${stack_columns}_"] $rule \
            [list NumCutCols $stack_columns]]
    }
}

# The M4 and M5 fill between a stack's pads shrinks with them.
set swapped 0
set trimmed 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        set shrink [dict create]
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
            set via [$box getBlockVia]
            set name [$via getName]
            if {![dict exists $replacement $name]} continue
            set narrow [dict get $replacement $name]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[string match VIA34_* $name]} {
                dict set shrink "$x $y" [expr {([[$via getBBox] dy] - [[$narrow getBBox] dy]) / 2}]
            }
            odb::dbSBox_create $swire $narrow $x $y [$box getWireShapeType]
            odb::dbSBox_destroy $box
            incr swapped
        }
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "DRCFILL"} continue
            set center "[expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
            if {![dict exists $shrink $center]} continue
            set trim [dict get $shrink $center]
            odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $trim}] \
                [$box xMax] [expr {[$box yMax] - $trim}] DRCFILL
            odb::dbSBox_destroy $box
            incr trimmed
        }
    }
}
utl::report "Supply stacks: $swapped vias narrowed in [dict size $replacement] kinds, $trimmed fills trimmed"
if {$swapped == 0} {
    utl::warn FLW 5 "no supply stack was narrowed: the grid's via names no longer match"
}
dict for {old new} $replacement { utl::report "  $old -> [$new getName]" }
check_power_grid -net VDD
check_power_grid -net VSS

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
# The layout tool's extraction refuses a layout with shorts. The stage then still ends,
# with the faults in its checks and timing on placement estimates, so that a first GDS
# can be judged. Otherwise the final timing and 6_final.spef are sign-off's extractor's.
set extraction_refused 0
if {[catch {extract_parasitics -for_timing -ext_model_file $extraction_rules} message]} {
    set extraction_refused 1
    utl::warn FLW 3 "no extraction ($message); timing below is on placement estimates"
    read_built_constraints
    estimate_parasitics -placement
} else {
    signoff_parasitics 6_final
}

# Rerouted nets on the final extraction, all counted as over the limit without one
set reroute_left [llength $reroute_nets]
if {!$extraction_refused} {
    set reroute_left 0
    foreach net $reroute_nets {
        set slew [worst_load_slew $net]
        if {$slew > $reroute_slew} { incr reroute_left }
        utl::report [format "Slew rerouted: %s, %.1f ps, %.1f um" [$net getName] $slew \
            [um [[$net getWire] getLength]]]
    }
}
report_clock_tree $stage_dir/clock.rpt
report_stage
drop_clock_probes
write_flow_checks drc_violations $violations unrouted_nets $unrouted wiring_faults $wiring \
    extraction_refused $extraction_refused eco_nets $eco_nets pin_keepouts $keepouts \
    slew_reroutes [llength $reroute_nets] slew_reroutes_over $reroute_left
