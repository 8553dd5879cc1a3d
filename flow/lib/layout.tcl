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

# A stage folder's database, from beside this stage's folder
proc read_stage {name} {
    read_db [file dirname $::stage_dir]/$name/$name.odb
    read_timing_views
}

proc read_constraints {} {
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
