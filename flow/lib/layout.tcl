# Steps that every layout stage repeats

proc read_physical_views {} {
    read_lef $::tech_lef
    foreach file [asap7_cell_lefs $::thresholds] {
        read_lef $file
    }
    read_lef $::macro_lef
}

# SS Liberty of every threshold, then the macro's typical view
proc read_timing_views {} {
    foreach file [asap7_liberty SS $::thresholds] {
        read_liberty $file
    }
    read_liberty $::macro_liberty
}

# Liberty of several corners, each under its own name in lower case (ss, ff), with the
# macro's typical view in every one
proc read_corner_views {corners} {
    set ::corner_names [lmap corner $corners { string tolower $corner }]
    define_corners {*}[lmap corner $corners { string tolower $corner }]
    foreach corner $corners {
        foreach file [asap7_liberty $corner $::thresholds] {
            read_liberty -corner [string tolower $corner] $file
        }
        read_liberty -corner [string tolower $corner] $::macro_liberty
    }
}

# A stage folder's database, from beside this stage's folder, with the SS views or with
# those of the given corners
proc read_stage {name {corners {}}} {
    read_db [file dirname $::stage_dir]/$name/$name.odb
    if {[llength $corners]} {
        read_corner_views $corners
    } else {
        read_timing_views
    }
}

# Object queries that find nothing are counted while the SDC is read, so that a stage's
# checks can report constraints that matched nothing.
set ::sdc_unmatched {}
proc count_unmatched_queries {} {
    foreach command {get_ports get_pins get_cells get_nets get_lib_cells get_clocks} {
        if {[llength [info commands ::query_$command]]} continue
        rename ::$command ::query_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set found [::query_COMMAND {*}$args]
            if {![llength $found]} { lappend ::sdc_unmatched "COMMAND $args" }
            return $found
        }]
    }
}

proc read_constraints {} {
    count_unmatched_queries
    set ::sdc_unmatched {}
    read_sdc $::func_sdc
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use_cells
    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_routing_layers -signal $::signal_layers -clock $::clock_layers
    }
}

# OpenROAD can't read the layout tool's database, so every stage leaves a DEF beside it.
proc save_stage {name} {
    write_db $::stage_dir/$name.odb
    write_def $::stage_dir/$name.def
}

proc macro_instances {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    return $macros
}

proc um {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {um} {
    expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Timing, area and threshold mix of the stage, to the log and to STAGE.rpt, and the
# worst path of each register within report_slack of failing to paths.tsv
proc report_stage {} {
    set name [file tail $::stage_dir]
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set used 0.0
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    set summary [format "%s: utilization %.1f%% of the core, %d cells, SLVT %.1f%%" \
        $name [expr {100 * $used / $core_area}] $cells [expr {100.0 * $slvt / $cells}]]
    utl::report $summary
    report_worst_slack -digits 1
    report_tns -digits 1

    set file $::stage_dir/$name.rpt
    set out [open $file w]
    puts $out $summary
    close $out
    report_worst_slack -digits 1 >> $file
    report_tns -digits 1 >> $file
    report_design_area >> $file
    report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $file
    report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $file
    report_failing_paths -format tsv -slack_max $::report_slack -max_count 100 -file $::stage_dir/paths.tsv
}

# Plain-text checks of a stage, one "item value" a line, for the flow gate in CI. Slacks
# are in ps, by corner where several are loaded; counts are whole numbers.
proc write_flow_checks {args} {
    set name [file tail $::stage_dir]
    set block [ord::get_db_block]
    set file [open $::stage_dir/$name.checks w]
    puts $file "stage $name"

    set unconstrained $::stage_dir/unconstrained.txt
    check_setup -verbose -unconstrained_endpoints > $unconstrained
    set count 0
    set listing [open $unconstrained]
    foreach line [split [read $listing] \n] {
        if {[regexp {^\s+\S+} $line]} { incr count }
    }
    close $listing
    puts $file "unconstrained_endpoints $count"
    puts $file "sdc_unmatched [llength $::sdc_unmatched]"
    foreach query $::sdc_unmatched {
        puts $file "# unmatched: $query"
    }

    puts $file "macros_illegal [llength [illegal_macros]]"
    foreach fault [illegal_macros] {
        puts $file "# macro: $fault"
    }

    set open_supply 0
    foreach inst [$block getInsts] {
        foreach pin [$inst getITerms] {
            if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
                incr open_supply
            }
        }
    }
    puts $file "supply_unconnected $open_supply"

    foreach {item value} $args {
        puts $file "$item $value"
    }

    set corners [expr {[info exists ::corner_names] ? $::corner_names : {{}}}]
    foreach corner $corners {
        set scene [expr {$corner eq "" ? [lindex [sta::scenes] 0] : [sta::find_scene $corner]}]
        set suffix [expr {$corner eq "" ? "" : "_$corner"}]
        foreach {kind side} {setup max hold min} {
            set worst [sta::worst_slack_scene $scene $side]
            set total [sta::total_negative_slack_scene_cmd $scene $side]
            puts $file [format "%s_wns%s %.1f" $kind $suffix [expr {min(0.0, $worst) * 1e12}]]
            puts $file [format "%s_tns%s %.1f" $kind $suffix [expr {$total * 1e12}]]
            puts $file [format "# %s worst slack%s %.1f ps" $kind $suffix [expr {$worst * 1e12}]]
        }
    }
    close $file
}

# Macros off the die or core, off the manufacturing grid, not fixed, or overlapping
proc illegal_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set faults {}
    set macros [macro_instances]
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            lappend faults "$name is [$inst getPlacementStatus]"
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
            [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend faults "$name lies outside the die"
        }
        if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
            lappend faults "$name is off the manufacturing grid"
        }
    }
    foreach first $macros {
        foreach second $macros {
            if {[$first getId] >= [$second getId]} continue
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend faults "[$first getName] overlaps [$second getName]"
            }
        }
    }
    return $faults
}

# Takes every macro pin off the clock port's net and returns them as {instance pin} pairs
proc detach_macro_clocks {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set pins {}
    foreach inst [macro_instances] {
        foreach pin [$inst getITerms] {
            if {[$pin getNet] eq $net} {
                lappend pins [list [$inst getName] [[$pin getMTerm] getName]]
                $pin disconnect
            }
        }
    }
    utl::report "Clock: [llength $pins] macro clock pins taken off $port"
    return $pins
}

# Nets reached from the clock port through buffers alone, with no clock gate between
proc ungated_clock_nets {port} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $port] getNet]]
    set found {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend found $net
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {![$pin isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

# Gives each macro a clock buffer of its own beside its clock pins, driven from the net
# above the nearest ungated leaf of the tree. The buffer then stands level with the leaf
# buffers, so the macro is clocked with the flops around it, and the macro's pin load
# stays off the flops' leaf.
proc attach_macro_clocks {port pins buffer} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set leaves {}
    foreach net [ungated_clock_nets $port] {
        foreach pin [$net getITerms] {
            if {[[$pin getMTerm] getName] eq "CLK" && [string match *DF* [[[$pin getInst] getMaster] getName]]} {
                lappend leaves [list [[$pin getInst] getLocation] $net]
            }
        }
    }
    if {![llength $leaves]} {
        error "attach_macro_clocks: no flop on an ungated leaf of $port"
    }

    set by_macro [dict create]
    foreach entry $pins {
        dict lappend by_macro [lindex $entry 0] [lindex $entry 1]
    }
    set count 0
    dict for {name pin_names} $by_macro {
        set inst [$block findInst $name]
        set x 0
        set y 0
        foreach pin_name $pin_names {
            set box [[$inst findITerm $pin_name] getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set x [expr {$x / [llength $pin_names]}]
        set y [expr {$y / [llength $pin_names]}]

        set leaf ""
        set distance inf
        foreach entry $leaves {
            lassign $entry location net
            set d [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
            if {$d < $distance} {
                set distance $d
                set leaf $net
            }
        }
        set parent $leaf
        foreach pin [$leaf getITerms] {
            if {[$pin isOutputSignal]} {
                foreach input [[$pin getInst] getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set parent [$input getNet] }
                }
            }
        }

        set driver [odb::dbInst_create $block [$db findMaster $buffer] macro_clock_buffer_$count]
        set net [odb::dbNet_create $block macro_clock_$count]
        $net setSigType CLOCK
        [$driver findITerm A] connect $parent
        [$driver findITerm Y] connect $net
        foreach pin_name $pin_names {
            [$inst findITerm $pin_name] connect $net
        }
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
        utl::report [format "Clock: %s on %s from %s, %.1f um from the nearest leaf flop" \
            $name [$net getName] [$parent getName] [um $distance]]
        incr count
    }
}

# Gives the registers behind the given input ports, through buffers and gates that feed
# one pin each, leaf buffers of their own with at most size registers each, driven from
# the net the given number of levels above their leaf. At one level such a buffer stands
# beside the leaf buffer and, lightly loaded, clocks them a few ps early; at two it
# skips a level of the tree.
proc advance_input_registers {ports buffer {levels 2} {size 16}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set groups [dict create]
    set nets {}
    foreach port [get_ports $ports] {
        lappend nets [[$block findBTerm [get_full_name $port]] getNet]
    }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            set clock [$inst findITerm CLK]
            if {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {$clock eq "NULL" && [llength [single_load_outputs $inst]]} {
                lappend nets {*}[single_load_outputs $inst]
            } elseif {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
                dict set groups [[$clock getNet] getName] [$inst getName] $clock
            }
        }
    }
    set count 0
    dict for {leaf_name registers} $groups {
        set above [clock_net_above [$block findNet $leaf_name] $levels]
        if {$above eq "NULL"} continue

        # At most a quarter of a leaf on each buffer, so that the buffer is quick
        set placed {}
        dict for {name clock} $registers {
            lappend placed [list {*}[[$block findInst $name] getLocation] $name $clock]
        }
        set placed [lsort -integer -index 0 [lsort -integer -index 1 $placed]]
        for {set first 0} {$first < [llength $placed]} {incr first $size} {
            set members [dict create]
            foreach entry [lrange $placed $first [expr {$first + $size - 1}]] {
                dict set members [lindex $entry 2] [lindex $entry 3]
            }
            set driver [odb::dbInst_create $block [$db findMaster $buffer] early_clock_buffer_$count]
            set net [odb::dbNet_create $block early_clock_$count]
            $net setSigType CLOCK
            [$driver findITerm A] connect $above
            [$driver findITerm Y] connect $net
            set x 0
            set y 0
            dict for {name clock} $members {
                $clock disconnect
                $clock connect $net
                set location [[$block findInst $name] getLocation]
                incr x [lindex $location 0]
                incr y [lindex $location 1]
            }
            $driver setLocation [expr {$x / [dict size $members]}] [expr {$y / [dict size $members]}]
            $driver setPlacementStatus PLACED
            utl::report "Clock: [dict size $members] registers of $ports from $leaf_name to [$net getName], fed by [$above getName]"
            incr count
        }
    }
}

# The clock net the given number of buffer levels above a net, or NULL where a clock gate
# or the port comes first
# Output nets of a gate that each feed exactly one input pin, such as the reset gate in
# front of a register
proc single_load_outputs {inst} {
    set nets {}
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {![$pin isOutputSignal] || $net eq "NULL"} continue
        set loads [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
        if {[llength $loads] == 1 && ![llength [$net getBTerms]]} { lappend nets $net }
    }
    return $nets
}

proc clock_net_above {net levels} {
    for {set level 0} {$level < $levels} {incr level} {
        set next "NULL"
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal]} continue
            set inst [$pin getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} { return "NULL" }
            set next [[$inst findITerm A] getNet]
        }
        if {$next eq "NULL"} { return "NULL" }
        set net $next
    }
    return $net
}

# Skew and latency of the clocks at each loaded corner, to a file
proc report_clock_tree {file} {
    set corners [expr {[info exists ::corner_names] ? $::corner_names : {{}}}]
    set out [open $file w]
    close $out
    foreach corner $corners {
        set scene [expr {$corner eq "" ? {} : [list -corner $corner]}]
        set out [open $file a]
        puts $out "Corner [expr {$corner eq "" ? "all" : $corner}]"
        close $out
        report_clock_skew {*}$scene -digits 1 >> $file
        report_clock_skew -hold {*}$scene -digits 1 >> $file
        report_clock_latency {*}$scene -digits 1 >> $file
    }
}

# Markers in a router's violation report
proc drc_count {file} {
    if {![file exists $file]} { return 0 }
    set count 0
    set in [open $file]
    foreach line [split [read $in] \n] {
        if {[string match -nocase "*violation type*" $line]} { incr count }
    }
    close $in
    return $count
}

# Signal nets with more than one pin and no wire
proc unrouted_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { incr count }
    }
    return $count
}
