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

# The registers behind the given input ports, through buffers and gates that feed one
# pin each (such as the reset gate in front of a register): {clock net {instance pin}}
proc port_flops {ports} {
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
    return $groups
}

# Gives the registers behind the given input ports leaf buffers of their own with at
# most size registers each, driven from the net the given number of levels above their
# leaf, and returns the buffers. At one level such a buffer stands beside the leaf
# buffer; place_clock_taps then moves it by measurement.
proc advance_input_registers {ports buffer {levels 1} {size 16}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set groups [port_flops $ports]
    set count 0
    set buffers {}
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
            lappend buffers $driver
            incr count
        }
    }
    return $buffers
}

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

# The clock net the given number of buffer levels above a net, or NULL where a clock gate
# or the port comes first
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

# Rising-edge arrival of a clock at a pin at one corner, midway between early and late,
# or empty where the clock doesn't reach the pin
proc clock_pin_arrival {pin corner {clock clk}} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return "" }
    expr {($early + $late) / 2.0}
}

# Mean clock arrival of the flops on a net, against the mean of all registers at each
# corner: {corner offset}
proc flop_arrival_offsets {net means clock} {
    set offsets {}
    dict for {corner mean} $means {
        set times {}
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal] || [[$pin getMTerm] getName] ne "CLK"} continue
            set time [clock_pin_arrival [get_pins [$pin getName]] $corner $clock]
            if {$time ne ""} { lappend times $time }
        }
        if {![llength $times]} { error "flop_arrival_offsets: no flop on [$net getName] sees $clock" }
        dict set offsets $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
    }
    return $offsets
}

# Worst slack (max for setup, min for hold) at the data pins of the flops on a net
proc flop_slack {net side} {
    set worst 1e9
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal] || [[$pin getMTerm] getName] ne "CLK"} continue
        foreach data [[$pin getInst] getITerms] {
            if {[[$data getMTerm] getName] ne "D"} continue
            set path [lindex [find_timing_paths -to [get_pins [$data getName]] -path_delay $side] 0]
            if {$path ne ""} { set worst [expr {min($worst, [get_property $path slack])}] }
        }
    }
    return $worst
}

# Offset of the clock's reference pin (at_mean_arrival) from the mean at each corner
proc reference_offsets {means clock} {
    set words [at_mean_arrival $clock]
    set at [lsearch $words -reference_pin]
    set offsets {}
    dict for {corner mean} $means {
        dict set offsets $corner [expr {$at < 0 ? 0.0 : [clock_pin_arrival [lindex $words $at+1] $corner $clock] - $mean}]
    }
    return $offsets
}

# Moves each given clock buffer to the tree net, and gives it the size, that leave its
# flops the most setup slack at the slow corner once their hold at the fast corner is
# met with the margin, within bound of the mean at both corners. Hold that the clock
# doesn't give takes data delay, and hold buffers cost about twice as much at the slow
# corner as at the fast one, while the tree's stages and wires cost less: a tap that is
# early at the fast corner but not at the slow one gains most. Taps are tried in the
# order that the buffer's last measured delay predicts, and every choice is measured.
# Slacks and arrivals are taken against the mean, which sign-off counts the port
# budgets from, rather than against the flow's reference pin.
proc place_clock_taps {clock buffers slow fast margin bound reach masters {tries 6}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set means [dict create $slow [mean_clock_arrival $clock $slow] $fast [mean_clock_arrival $clock $fast]]
    set reference [reference_offsets $means $clock]
    utl::report [format "Clock taps: mean %.1f ps at %s, %.1f ps at %s; reference pin %+.1f, %+.1f ps from it" \
        [dict get $means $slow] $slow [dict get $means $fast] $fast \
        [dict get $reference $slow] [dict get $reference $fast]]

    # Tree nets that can feed a tap, with their driver's arrival at each corner
    set skip [lmap buffer $buffers { [[$buffer findITerm Y] getNet] getName }]
    set sources {}
    foreach net [ungated_clock_nets $clock] {
        if {[$net getName] in $skip || [string match macro_clock_* [$net getName]]} continue
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal]} continue
            set times {}
            foreach corner [list $slow $fast] {
                lappend times [clock_pin_arrival [get_pins [$pin getName]] $corner $clock]
            }
            if {"" ni $times} { lappend sources [list $net [$pin getInst] {*}$times] }
        }
    }

    set report {}
    foreach buffer $buffers {
        set input [$buffer findITerm A]
        set output [[$buffer findITerm Y] getNet]
        set location [$buffer getLocation]
        set offsets [flop_arrival_offsets $output $means $clock]
        set setup [expr {[flop_slack $output max] + [dict get $reference $slow]}]
        set hold [expr {[flop_slack $output min] - [dict get $reference $fast]}]
        set start [list [[$input getNet] getName] [[$buffer getMaster] getName] {*}[dict values $offsets]]
        set target [list $offsets $setup $hold $margin]
        set cost [tap_cost $offsets $slow $fast $target $bound]

        # Delay of this buffer and its wires from the tap it stands on now
        set driver [lsearch -inline -index 0 $sources [$input getNet]]
        if {$driver eq ""} continue
        set delay_slow [expr {[dict get $offsets $slow] + [dict get $means $slow] - [lindex $driver 2]}]
        set delay_fast [expr {[dict get $offsets $fast] + [dict get $means $fast] - [lindex $driver 3]}]

        # Nearby taps, each tried with every size. The next tap is the one that the last
        # measured delay of buffer and wires predicts nearest to the target.
        set base [$buffer getMaster]
        set best [list [$input getNet] $base]
        set tried [list [$input getNet]]
        for {set try 0} {$try < $tries} {incr try} {
            set ranked {}
            foreach source $sources {
                lassign $source net inst time_slow time_fast
                lassign [$inst getLocation] x y
                if {$net in $tried} continue
                if {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1]) > [dbu $reach]} continue
                set predicted [dict create $slow [expr {$time_slow + $delay_slow - [dict get $means $slow]}] \
                    $fast [expr {$time_fast + $delay_fast - [dict get $means $fast]}]]
                lappend ranked [list [tap_cost $predicted $slow $fast $target $bound] $net $time_slow $time_fast]
            }
            if {![llength $ranked]} break
            lassign [lindex [lsort -real -index 0 $ranked] 0] predicted net time_slow time_fast
            lappend tried $net
            $input disconnect
            $input connect $net
            $buffer swapMaster $base
            estimate_parasitics -placement
            foreach name [linsert $masters 0 [$base getName]] {
                $buffer swapMaster [$db findMaster $name]
                set measured [flop_arrival_offsets $output $means $clock]
                if {$name eq [$base getName]} {
                    set delay_slow [expr {[dict get $measured $slow] + [dict get $means $slow] - $time_slow}]
                    set delay_fast [expr {[dict get $measured $fast] + [dict get $means $fast] - $time_fast}]
                }
                if {[tap_cost $measured $slow $fast $target $bound] < $cost} {
                    set cost [tap_cost $measured $slow $fast $target $bound]
                    set offsets $measured
                    set best [list $net [$buffer getMaster]]
                }
            }
        }
        lassign $best net size
        if {[$input getNet] ne $net} {
            $input disconnect
            $input connect $net
            estimate_parasitics -placement
        }
        $buffer swapMaster $size
        set best $net
        lappend report [format "%-24s %-20s %-20s %-20s %-20s %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f" \
            [$buffer getName] {*}[lrange $start 0 1] [$best getName] [$size getName] $setup $hold \
            {*}[lrange $start 2 end] {*}[dict values $offsets] [expr {-$cost}]]
        utl::report "Clock taps: [lindex $report end]"
    }
    return $report
}

# The flow times both corners in one session, where the port budgets count from one
# reference register that can stand several ps off each corner's mean. Sign-off counts
# from each corner's own mean. The flops behind the given ports get a clock uncertainty
# of their own that adds the reference's offset where it makes the flow optimistic, and
# the given allowance for the difference between the two extractions. Their hold target
# leaves out the flow's hold margin, which hold repair adds everywhere: the top keeps
# these inputs from changing before the mean arrival by its own budget, so there is no
# flat-timing loss to cover. A later read_constraints keeps these pin values:
# unset_port_margins takes them off.
proc set_port_margins {clock ports slow fast allowance hold_margin} {
    unset_port_margins
    set means [dict create $slow [mean_clock_arrival $clock $slow] $fast [mean_clock_arrival $clock $fast]]
    set reference [reference_offsets $means $clock]
    set pins {}
    dict for {net flops} [port_flops $ports] {
        dict for {name pin} $flops { lappend pins [get_pins [$pin getName]] }
    }
    set setup [expr {[path_uncertainty [lindex $pins 0] max] + max(0.0, -[dict get $reference $slow])}]
    set hold [expr {[path_uncertainty [lindex $pins 0] min] + max(0.0, [dict get $reference $fast]) + $allowance - $hold_margin}]
    set_clock_uncertainty -setup $setup $pins
    set_clock_uncertainty -hold $hold $pins
    utl::report [format "Port margins: %d flops of %s, uncertainty %.1f ps for setup, %.1f for hold" \
        [llength $pins] $ports $setup $hold]
    set ::port_margin_pins $pins
}

proc unset_port_margins {} {
    if {[info exists ::port_margin_pins] && [llength $::port_margin_pins]} {
        unset_clock_uncertainty -setup -hold $::port_margin_pins
    }
    set ::port_margin_pins {}
}

# Clock uncertainty on the worst path into the data pin of a flop, from its report
proc path_uncertainty {clock_pin side} {
    foreach pin [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "D"} continue
        with_output_to_variable text [list report_checks -to $pin -path_delay $side -digits 3]
        if {[regexp {([-0-9.]+)\s+[-0-9.]+\s+clock uncertainty} $text -> value]} { return [expr {abs($value)}] }
    }
    error "path_uncertainty: no clock uncertainty found at [get_full_name $clock_pin]"
}

# Hold repair for the flops behind the given ports. Their window is narrow: the inputs
# arrive late at the slow corner and may change right after the edge at the fast one.
# A flop whose hold slack is under the target gets a buffer in front of its data pin,
# of the size and threshold that gives the largest of the smaller of its two margins
# (hold over the hold target, setup over the setup target), as measured at both
# corners, and a second one where that margin grows again. A buffer that doesn't make
# it grow is taken out. Wires that estimate adds are timed when estimate is 1; on
# extracted wires the new nets go untimed until they are routed. Returns the number of
# buffers.
set ::port_hold_serial 0
proc pad_port_holds {ports masters hold_target setup_target estimate} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set count 0
    dict for {net flops} [port_flops $ports] {
        dict for {name clock} $flops {
            set data [get_pins [[[$block findInst $name] findITerm D] getName]]
            for {set stage 0} {$stage < 2} {incr stage} {
                set hold [port_slack $data min]
                if {$hold >= $hold_target} break
                set score [expr {min($hold - $hold_target, [port_slack $data max] - $setup_target)}]
                set buffer port_hold_buffer_[incr ::port_hold_serial]
                insert_buffer -buffer_cell [lindex $masters 0] -load_pins [list $data] \
                    -buffer_name $buffer -net_name port_hold_net_$::port_hold_serial
                set inst [[[[[$block findInst $name] findITerm D] getNet] getFirstOutput] getInst]
                if {$estimate} { estimate_parasitics -placement }
                set best ""
                set best_score $score
                foreach master $masters {
                    $inst swapMaster [$db findMaster $master]
                    set margin [expr {min([port_slack $data min] - $hold_target, [port_slack $data max] - $setup_target)}]
                    if {$margin > $best_score} {
                        set best_score $margin
                        set best $master
                    }
                }
                if {$best eq ""} {
                    set input [[$inst findITerm A] getNet]
                    set output [[$inst findITerm Y] getNet]
                    set pin [[$block findInst $name] findITerm D]
                    $pin disconnect
                    odb::dbInst_destroy $inst
                    $pin connect $input
                    odb::dbNet_destroy $output
                    if {$estimate} { estimate_parasitics -placement }
                    break
                }
                $inst swapMaster [$db findMaster $best]
                incr count
            }
        }
    }
    return $count
}

proc port_slack {pin side} {
    set path [lindex [find_timing_paths -to $pin -path_delay $side] 0]
    expr {$path eq "" ? 1e9 : [get_property $path slack]}
}

# Cost of a tap: the setup slack at the slow corner that it would leave once hold buffers
# have met hold at the fast corner with the margin, negated, with a heavy charge for every
# ps outside the bound at either corner. The target holds the offsets, setup and hold
# slacks measured on the first tap, and the margin.
proc tap_cost {offsets slow fast target bound} {
    lassign $target start setup hold margin
    set early [expr {[dict get $offsets $fast] - [dict get $start $fast]}]
    set late [expr {[dict get $offsets $slow] - [dict get $start $slow]}]
    set cost [expr {-($setup + $late - 2 * max(0.0, $margin - $hold + $early))}]
    foreach corner [list $slow $fast] {
        set outside [expr {abs([dict get $offsets $corner]) - $bound}]
        if {$outside > 0} { set cost [expr {$cost + 10 * $outside}] }
    }
    return $cost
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
