# Flat timing of eru_top with its eight slices, one step a session (FLAT_STEP)

source flow/lib/asap7.tcl

set flat_dir $::env(FLAT_DIR)
set step $::env(FLAT_STEP)
file mkdir $flat_dir
set_thread_count $::env(FLAT_THREADS)
set thresholds {L SL R}

proc require_file {path} {
    if {![file readable $path]} {
        error "flat timing: cannot read $path"
    }
    return $path
}

# Top netlist and parasitics
# The top is read from its layout database with the slice's abstract and SS view, the
# way its own stages read it. Its parasitics come from the placement or the global
# routes by the same wire models as the flow, or from an extracted SPEF once it is routed.
if {$step eq "top"} {
    read_db [require_file $::env(FLAT_TOP_DB)]
    foreach file [asap7_liberty SS $thresholds] {
        read_liberty $file
    }
    read_liberty $macro_liberty
    read_liberty [require_file $::env(FLAT_SLICE_SS_LIB)]
    write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $flat_dir/eru_top.v

    source $platform_dir/setRC.tcl
    set_wire_rc -signal -layers {M4 M5 M6 M7}
    set source $::env(FLAT_TOP_PARASITICS)
    if {$source in {placement global_routing}} {
        estimate_parasitics -$source -spef_file $flat_dir/eru_top.spef
    } else {
        file copy -force [require_file $source] $flat_dir/eru_top.spef
    }
    utl::report "Top parasitics: $source"
    exit
}

# Tables and checks
# Each corner session of each mode leaves a segment table, a port table and a summary.
# A segment with no path in the mode it belongs to fails, as does a missing table.
if {$step eq "report"} {
    set sessions {SS FF shift_SS shift_FF}
    set rows [dict create]
    set ports [dict create]
    foreach session $sessions {
        foreach kind {segments ports summary} {
            set file $flat_dir/${kind}_$session.[expr {$kind eq "summary" ? "txt" : "tsv"}]
            if {![file readable $file]} {
                error "flat timing: no $kind of session $session"
            }
        }
        set handle [open $flat_dir/segments_$session.tsv]
        foreach line [split [string trimright [read $handle] \n] \n] {
            set fields [split $line \t]
            if {[llength $fields] != 7} {
                error "flat timing: segments_$session.tsv: cannot read \"$line\""
            }
            lassign $fields name modes slack delay start end points
            dict set rows $name modes $modes
            dict set rows $name $session [list $slack $delay $start $end]
        }
        close $handle
        set handle [open $flat_dir/ports_$session.tsv]
        foreach line [split [string trimright [read $handle] \n] \n] {
            set fields [split $line \t]
            if {[llength $fields] != 3} {
                error "flat timing: ports_$session.tsv: cannot read \"$line\""
            }
            lassign $fields pin direction slack
            dict set ports $pin direction $direction
            dict set ports $pin $session $slack
        }
        close $handle
        set handle [open $flat_dir/summary_$session.txt]
        dict set summary $session [read $handle]
        close $handle
    }

    # Port table of both modes
    set out [open $flat_dir/slice_ports.tsv w]
    puts $out [join {pin direction setup_ss hold_ff shift_setup_ss shift_hold_ff} \t]
    dict for {pin values} $ports {
        set line [list $pin [dict get $values direction]]
        foreach session $sessions {
            if {![dict exists $values $session]} {
                error "flat timing: $pin missing from ports_$session.tsv"
            }
            lappend line [dict get $values $session]
        }
        puts $out [join $line \t]
    }
    close $out

    set out [open $flat_dir/segments.txt w]
    set checks [open $flat_dir/flat.checks w]
    puts $checks "stage flat"
    foreach session $sessions {
        puts -nonewline $checks [dict get $summary $session]
    }
    set failures 0
    foreach mode {func shift} prefix {"" shift_} {
        puts $out "Flat timing of eru_top with its slices, $mode mode: setup at SS, hold at FF (ps)"
        puts $out "Top parasitics: $::env(FLAT_TOP_PARASITICS); top clocks: $::env(FLAT_TOP_CLOCK)"
        puts $out ""
        puts $out [format "%-40s %8s %8s  %s" segment setup hold "worst setup path"]
        set count 0
        dict for {name values} $rows {
            if {$mode ni [dict get $values modes]} continue
            lassign [dict get $values ${prefix}SS] setup delay start end
            lassign [dict get $values ${prefix}FF] hold
            puts $out [format "%-40s %8s %8s  %s" $name $setup $hold [expr {$setup eq "none" ? "-" : "$start -> $end"}]]
            incr count
            set item [string map {" " _} $name]
            foreach kind {setup hold} value [list $setup $hold] {
                if {![string is double -strict $value]} { incr failures }
                puts $checks "${prefix}segment_${kind}_$item $value"
            }
        }
        puts $checks "${prefix}segments $count"
        puts $out ""
    }
    puts $checks "segments_without_path $failures"
    close $checks
    close $out
    if {$failures} {
        error "flat timing: $failures segment checks found no path in their own mode"
    }
    exit
}

# Views of one corner
# A session times one corner of one mode: SS and FF in the functional mode, shift_SS and
# shift_FF in the shift mode. The mode's SDC of each level comes in FLAT_SDC and
# FLAT_SLICE_SDC.
set session $step
if {![regexp {^(shift_)?(SS|FF)$} $session -> shift corner]} {
    error "flat timing: FLAT_STEP is $step, not top, SS, FF, shift_SS, shift_FF or report"
}
set mode [expr {$shift eq "" ? "func" : "shift"}]
foreach file [asap7_liberty $corner $thresholds] {
    read_liberty $file
}
read_liberty $macro_liberty

# Both levels, the slices as hierarchy
# With no LEF read, link_design builds the design from Liberty alone, and a module that
# it cannot find becomes an empty box. Every slice is therefore checked to be a
# hierarchical instance of the routed netlist, with cells inside.
read_verilog [require_file $::env(FLAT_SLICE_NETLIST)]
read_verilog [require_file $flat_dir/eru_top.v]
link_design -hier eru_top

set slices {}
foreach cell [get_cells g_slice*u_slice] {
    set name [get_full_name $cell]
    if {![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne "eru_slice"} {
        error "flat timing: $name is not a hierarchical eru_slice"
    }
    lappend slices $name
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 8} {
    error "flat timing: [llength $slices] slice instances, not 8"
}

# Parasitics
# The top's file names its own nets only, and each slice's file is read at its instance.
read_spef [require_file $flat_dir/eru_top.spef]
set slice_spef [require_file $::env(FLAT_SLICE_SPEF)]
foreach slice $slices {
    read_spef -path $slice $slice_spef
}

# Constraints
set ::clock_tree_built 1
read_sdc [require_file $::env(FLAT_SDC)]

# The slice's SDC sets its port budgets on its own ports, which are hierarchical pins
# here and must not be constrained. Only its derates on library cells (the register
# file's typical view) are taken from it, since the top's SDC has no register file.
set handle [open [require_file $::env(FLAT_SLICE_SDC)]]
set derates [lsearch -all -inline -regexp [split [read $handle] \n] {^set_timing_derate .*get_lib_cells}]
close $handle
if {![llength $derates]} {
    error "flat timing: no library cell derate in $::env(FLAT_SLICE_SDC)"
}
foreach line $derates {
    eval $line
}

# Clocks at the top
# Until the top has its tree, its clock nets are ideal and each slice's own tree starts
# at its pin. The SDC propagates every clock once the tree is built, which through the
# unbuilt top net gives nanoseconds of latency, so here only the slices' clock roots
# propagate, from an ideal edge at the pin. The port budgets' reference register was
# picked while the SDC was read, and it counts from its ideal arrival too.
set top_clock $::env(FLAT_TOP_CLOCK)
if {$top_clock eq "ideal"} {
    unset_propagated_clock [all_clocks]
    set clock_roots {}
    foreach slice $slices {
        set inner [get_nets "[string map {[ \\[ ] \\]} $slice]/clk"]
        foreach pin [get_pins -of_objects $inner] {
            if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
                lappend clock_roots $pin
            }
        }
    }
    if {[llength $clock_roots] != [llength $slices]} {
        error "flat timing: [llength $clock_roots] slice clock roots for [llength $slices] slices"
    }
    set_propagated_clock $clock_roots
    set_assigned_delay -net -from [get_ports clk] -to $clock_roots 0
    set_assigned_transition 0 $clock_roots

    # The top's registers are clocked at the slices' mean register arrival, as the port
    # budgets assume and as the top's tree is to balance them. Every slice is the same
    # netlist with the same parasitics, so the first one is measured.
    set first [lindex $slices 0]
    set head "(clk ^) r "
    set arrivals {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        if {[string first "$first/" [get_full_name $pin]] != 0 || [get_property [$pin instance] is_macro]} continue
        with_output_to_variable text [list report_arrival -digits 6 $pin]
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
            lappend arrivals [expr {($early + $late) / 2}]
        }
    }
    if {![llength $arrivals]} {
        error "flat timing: no clock arrival found inside $first"
    }
    set slice_latency [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set_clock_latency $slice_latency [get_clocks clk]
    utl::report [format "Top registers at the slice's mean clock arrival: %.1f ps over %d registers" \
        $slice_latency [llength $arrivals]]
} elseif {$top_clock ne "propagated"} {
    error "flat timing: FLAT_TOP_CLOCK is $top_clock, not ideal or propagated"
}

# Segments of the bus plan
# Each is {name modes from throughs to}: the modes in which it must have a path, then
# patterns of cells or ports to start and end at, and a list of pin pattern groups, one
# -through each. Slice ports are hierarchical pins, which the timer takes only as -through
# points.
proc slice_pins {index ports} {
    lmap port $ports { string cat "g_slice?$index?.u_slice/" $port }
}

proc stop_cells {index names} {
    lmap name $names { string cat "g_slice?$index?.u_stop." $name }
}

proc endpoints {patterns} {
    set found {}
    foreach pattern $patterns {
        set objects [get_cells -quiet $pattern]
        if {![llength $objects]} { set objects [get_ports -quiet $pattern] }
        if {![llength $objects]} { error "flat timing: $pattern is no cell or port" }
        lappend found {*}$objects
    }
    return $found
}

set hub_lanes {u_hub.u_dispatch.lane_word* u_hub.u_dispatch.lane_field* u_hub.u_dispatch.lane_select*}
set corner_lanes {u_corner.lane_data_out* u_corner.lane_select_out*}
set corner_returns {u_corner.return_word_out* u_corner.return_valid_out*}
set hub_returns {u_hub.u_return.ret_data* u_hub.u_return.ret_valid*}
set command_ports {cmd_valid cmd_data*}
set return_ports {ret_valid* ret_tag* ret_status* ret_data*}
set hub_credits {u_hub.u_dispatch.credit_return*}
set hub_errors {u_hub.u_errors.error_event*}
set link_outputs {nreq_valid nreq_op* nreq_data* nrsp_credit}
set link_inputs {nreq_credit nrsp_valid nrsp_data*}

set segments {}

# Stations in the stops, found by their registers: a command station registers what its
# stop hands the slice, and a return station the return lanes after its stop's insert.
set command_station {slice_cmd_valid* slice_cmd_data*}
set return_station {return_valid_out* return_word_out*}
proc has_station {index names} {
    expr {[llength [get_cells -quiet [stop_cells $index $names]]] > 0}
}

# Command lanes
proc command_segments {source source_cells indices} {
    set found {}
    foreach index $indices {
        if {[has_station $index $::command_station]} {
            lappend found [list "$source to stop $index station" func $source_cells {} [stop_cells $index $::command_station]]
            lappend found [list "stop $index station to slice $index commands" func [stop_cells $index $::command_station] \
                [list [slice_pins $index $::command_ports]] {}]
        } else {
            lappend found [list "$source to slice $index commands" func $source_cells [list [slice_pins $index $::command_ports]] {}]
        }
    }
    return $found
}
lappend segments {*}[command_segments "hub lanes" $hub_lanes {0 1 2 3}]
lappend segments [list "hub lanes to corner station" func $hub_lanes {} $corner_lanes]
lappend segments {*}[command_segments "corner station" $corner_lanes {4 5 6 7}]

# Return lanes
# Returns run from the farthest slice of each arm inward. A slice's returns end at the
# first return station on their way, or at the corner station or the hub, and each
# station starts the next segment.
proc return_segments {indices sink sink_cells} {
    set found {}
    set ends {}
    foreach index $indices {
        lappend ends $index [has_station $index $::return_station]
    }
    for {set at 0} {$at < [llength $indices]} {incr at} {
        set index [lindex $indices $at]
        set end_name $sink
        set end_cells $sink_cells
        foreach later [lrange $indices $at end] {
            if {[dict get $ends $later]} {
                set end_name "stop $later station"
                set end_cells [stop_cells $later $::return_station]
                break
            }
        }
        lappend found [list "slice $index returns to $end_name" func {} [list [slice_pins $index $::return_ports]] $end_cells]
    }
    for {set at 0} {$at < [llength $indices]} {incr at} {
        set index [lindex $indices $at]
        if {![dict get $ends $index]} continue
        set end_name $sink
        set end_cells $sink_cells
        foreach later [lrange $indices $at+1 end] {
            if {[dict get $ends $later]} {
                set end_name "stop $later station"
                set end_cells [stop_cells $later $::return_station]
                break
            }
        }
        lappend found [list "stop $index station returns to $end_name" func [stop_cells $index $::return_station] {} $end_cells]
    }
    return $found
}
lappend segments {*}[return_segments {7 6 5 4} "corner station" $corner_returns]
lappend segments {*}[return_segments {3 2 1 0} hub $hub_returns]
lappend segments [list "corner station returns to hub" func $corner_returns {} $hub_returns]

# Credits
foreach index {0 1 2 3} {
    lappend segments [list "slice $index credit to hub" func {} [list [slice_pins $index cmd_credit]] $hub_credits]
}
foreach index {4 5 6 7} {
    lappend segments [list "slice $index credit to corner station" func {} [list [slice_pins $index cmd_credit]] u_corner.credit_out*]
}
lappend segments [list "corner station credits to hub" func u_corner.credit_out* {} $hub_credits]
foreach index {0 1 2 3 4 5 6 7} {
    lappend segments [list "stop $index credit to slice $index" func {} [list [slice_pins $index ret_credit]] {}]
}

# Error lines
foreach index {0 1 2 3} {
    lappend segments [list "slice $index errors to hub" func {} [list [slice_pins $index err_event*]] $hub_errors]
}
foreach index {4 5 6 7} {
    lappend segments [list "slice $index errors to corner station" func {} [list [slice_pins $index err_event*]] u_corner.error_out*]
}
lappend segments [list "corner station errors to hub" func u_corner.error_out* {} $hub_errors]

# Hold runs outward: the hub to stop 0, each near stop to the next, stop 3 to the corner
# station, and the corner station up the far stops.
set hold_sources [list u_hub.u_return.hold* {*}[lmap index {0 1 2} { stop_cells $index hold_seen* }] \
    [stop_cells 3 hold_seen*] u_corner.hold_out* {*}[lmap index {4 5 6} { stop_cells $index hold_seen* }]]
set hold_sinks [list {*}[lmap index {0 1 2 3} { stop_cells $index hold_seen* }] u_corner.hold_out* \
    {*}[lmap index {4 5 6 7} { stop_cells $index hold_seen* }]]
set hold_names {"hub hold to stop 0" "stop 0 hold to stop 1" "stop 1 hold to stop 2" "stop 2 hold to stop 3"
    "stop 3 hold to corner station" "corner station hold to stop 4" "stop 4 hold to stop 5" "stop 5 hold to stop 6"
    "stop 6 hold to stop 7"}
foreach name $hold_names source $hold_sources sink $hold_sinks {
    lappend segments [list $name func $source {} $sink]
}

# Links: each slice's link registers to and from the router's ports
foreach index {0 1 2 3 4 5 6 7} {
    lappend segments [list "slice $index links to ports" func {} [list [slice_pins $index $link_outputs]] {}]
    lappend segments [list "ports to slice $index links" func {} [list [slice_pins $index $link_inputs]] {}]
}

# Reset
# The release runs from the hub's trunk stage through the stops' and the corner
# station's stages into each slice. The clear fans out from the synchronizer to every
# stage, with the SDC's two cycles on its release.
set trunk_stage u_hub.u_trunk_reset.chain*
set corner_stage u_corner.u_reset_pipe.chain*
set clear_source u_hub.u_core_reset_sync.stage*
foreach index {0 1 2 3} {
    lappend segments [list "hub reset to stop $index" func $trunk_stage {} [stop_cells $index u_reset_pipe.chain*]]
}
lappend segments [list "hub reset to corner station" func $trunk_stage {} $corner_stage]
foreach index {4 5 6 7} {
    lappend segments [list "corner station reset to stop $index" func $corner_stage {} [stop_cells $index u_reset_pipe.chain*]]
}
foreach index {0 1 2 3 4 5 6 7} {
    lappend segments [list "stop $index reset to slice $index" func [stop_cells $index u_reset_pipe.chain*] \
        [list [slice_pins $index rst_n]] {}]
}
lappend segments [list "reset clear to hub stages" func $clear_source {} {u_hub.u_hub_reset.chain* u_hub.u_link_reset.chain*}]
lappend segments [list "reset clear to corner station" func $clear_source {} $corner_stage]
foreach index {0 1 2 3 4 5 6 7} {
    lappend segments [list "reset clear to stop $index" func $clear_source {} [stop_cells $index u_reset_pipe.chain*]]
}

# Scan chains, shift mode: from the ports into the first slice of each arm, slice to
# slice along it, and out of its last slice to the ports
foreach first {0 4} {
    set last [expr {$first + 3}]
    lappend segments [list "scan ports to slice $first" shift {} [list [slice_pins $first scan_in*]] {}]
    for {set index $first} {$index < $last} {incr index} {
        lappend segments [list "slice $index scan to slice [expr {$index + 1}]" shift {} \
            [list [slice_pins $index scan_out*] [slice_pins [expr {$index + 1}] scan_in*]] {}]
    }
    lappend segments [list "slice $last scan to ports" shift {} [list [slice_pins $last scan_out*]] {}]
}

# Ports of the slices
# A slice pin's own slack is the worst of every path through it. Each inner pin at a
# port maps to that port, so that a path's points can name the pins where it crosses.
set slice_ports {}
set crossing [dict create]
foreach slice $slices {
    set escaped [string map {[ \\[ ] \\]} $slice]
    foreach pin [lsort -dictionary [lmap pin [get_pins $escaped/*] { get_full_name $pin }]] {
        set object [get_pins [string map {[ \\[ ] \\]} $pin]]
        set direction [get_property $object direction]
        lappend slice_ports [list $pin $object $direction]
        set inner [get_nets -quiet [string map {[ \\[ ] \\]} $pin]]
        if {![llength $inner]} continue
        foreach leaf [get_pins -quiet -of_objects $inner] {
            if {[get_property $leaf is_hierarchical]} continue
            set leaf_direction [get_property $leaf direction]
            if {($direction eq "input" && $leaf_direction eq "input") || ($direction eq "output" && $leaf_direction eq "output")} {
                dict set crossing [get_full_name $leaf] $pin
            }
        }
    }
}

# Worst path of each segment: setup at SS, hold at FF. The delay runs from the start
# point's output to the end, and the points name every slice pin the path crosses.
set side [expr {$corner eq "SS" ? "max" : "min"}]
set table [open $flat_dir/segments_$session.tsv w]
foreach segment $segments {
    lassign $segment name modes from throughs to
    set options {}
    if {[llength $from]} { lappend options -from [endpoints $from] }
    foreach through $throughs {
        set pins [get_pins -quiet $through]
        if {![llength $pins]} { error "flat timing: segment \"$name\" crosses no pin of $through" }
        lappend options -through $pins
    }
    if {[llength $to]} { lappend options -to [endpoints $to] }
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$options]
    if {![llength $ends]} {
        puts $table [join [list $name $modes none - - - -] \t]
        continue
    }
    set end [lindex $ends 0]
    set points [get_property $end points]
    set first [get_property [lindex $points 0] arrival]
    set last [get_property [lindex $points end] arrival]
    set names {}
    set previous ""
    foreach point $points {
        set pin [get_full_name [get_property $point pin]]
        set inside [regexp {^(g_slice\[\d+\]\.u_slice)/} $pin -> owner]
        set before [regexp {^(g_slice\[\d+\]\.u_slice)/} $previous -> previous_owner]
        if {$before && [dict exists $crossing $previous] && (!$inside || $owner ne $previous_owner)} {
            lappend names [dict get $crossing $previous]
        }
        if {$inside && [dict exists $crossing $pin] && (!$before || $owner ne $previous_owner)} {
            lappend names [dict get $crossing $pin]
        }
        lappend names $pin
        set previous $pin
    }
    puts $table [join [list $name $modes [format %.1f [get_property $end slack]] [format %.1f [expr {$last - $first}]] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] [join $names " "]] \t]
}
close $table

set table [open $flat_dir/ports_$session.tsv w]
set property [expr {$corner eq "SS" ? "slack_max" : "slack_min"}]
foreach port $slice_ports {
    lassign $port pin object direction
    set slack [get_property $object $property]
    set value [expr {[string is double -strict $slack] && abs($slack) < 1e20 ? [format %.1f $slack] : "none"}]
    puts $table [join [list $pin $direction $value] \t]
}
close $table

# Clock at each slice's pin, early and late, for the clock's part of the bus plan
set table [open $flat_dir/clocks_$session.tsv w]
foreach slice $slices {
    set pin [get_pins "[string map {[ \\[ ] \\]} $slice]/clk"]
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "flat timing: no clock arrival at $slice/clk"
    }
    puts $table [join [list $slice [format %.1f $early] [format %.1f $late]] \t]
}
close $table

# Whole design
# A driver without parasitics is counted only if it has a load, which would mean a
# SPEF that was not read or that misses nets.
set unannotated 0
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet [string map {\\ {}} $name]]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {![llength $pin]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr unannotated
    }
}

set suffix [string tolower $session]
set scene [lindex [sta::scenes] 0]
set kind [expr {$corner eq "SS" ? "setup" : "hold"}]
set prefix [expr {$mode eq "func" ? "" : "shift_"}]
set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
set summary [open $flat_dir/summary_$session.txt w]
puts $summary [format "%s%s_wns_%s %.1f" $prefix $kind [string tolower $corner] [expr {min(0.0, $worst)}]]
puts $summary [format "%s%s_tns_%s %.1f" $prefix $kind [string tolower $corner] $total]
puts $summary [format "# %s %s worst slack %s %.1f ps" $mode $kind [string tolower $corner] $worst]
puts $summary "unannotated_loaded_drivers_$suffix $unannotated"
if {$top_clock eq "ideal"} {
    puts $summary [format "# top registers at %.1f ps, ideal" $slice_latency]
}
close $summary

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay $side -group_path_count 10 -format end -digits 1
