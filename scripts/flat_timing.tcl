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

# Table and checks
# A segment with no path at its corner fails, as does a corner without its table.
if {$step eq "report"} {
    set rows {}
    set failures 0
    foreach corner {SS FF} {
        set file $flat_dir/segments_$corner.tsv
        if {![file readable $file]} {
            error "flat timing: no segment table of $corner"
        }
        set handle [open $file]
        foreach line [split [string trimright [read $handle] \n] \n] {
            lassign [split $line \t] name slack start end
            dict set rows $name $corner [list $slack $start $end]
        }
        close $handle
        set handle [open $flat_dir/summary_$corner.txt]
        dict set summary $corner [read $handle]
        close $handle
    }

    set out [open $flat_dir/segments.txt w]
    puts $out "Flat timing of eru_top with its slices, func mode: setup at SS, hold at FF (ps)"
    puts $out "Top parasitics: $::env(FLAT_TOP_PARASITICS); top clocks: $::env(FLAT_TOP_CLOCK)"
    puts $out ""
    puts $out [format "%-36s %8s %8s  %s" segment setup hold "worst setup path"]
    set checks [open $flat_dir/flat.checks w]
    puts $checks "stage flat"
    foreach corner {SS FF} {
        puts -nonewline $checks [dict get $summary $corner]
    }
    dict for {name corners} $rows {
        lassign [dict get $corners SS] setup start end
        lassign [dict get $corners FF] hold
        foreach value [list $setup $hold] {
            if {![string is double -strict $value]} { incr failures }
        }
        puts $out [format "%-36s %8s %8s  %s -> %s" $name $setup $hold $start $end]
        set item [string map {" " _} $name]
        puts $checks "segment_setup_$item $setup"
        puts $checks "segment_hold_$item $hold"
    }
    puts $checks "segments [dict size $rows]"
    puts $checks "segments_without_path $failures"
    close $checks
    close $out
    if {$failures} {
        error "flat timing: $failures segment checks found no path"
    }
    exit
}

# Views of one corner
set corner $step
set_thread_count $::env(FLAT_THREADS)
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
# Each is {name from through to}, as patterns. Slice ports are hierarchical pins, which
# the timer takes only as -through points.
proc slice_pins {index ports} {
    lmap port $ports { string cat "g_slice?$index?.u_slice/" $port }
}

set hub_lanes {u_hub.u_dispatch.lane_word* u_hub.u_dispatch.lane_field* u_hub.u_dispatch.lane_select*}
set corner_lanes {u_corner.lane_data_out* u_corner.lane_select_out*}
set corner_returns {u_corner.return_word_out* u_corner.return_valid_out*}
set hub_returns {u_hub.u_return.ret_data* u_hub.u_return.ret_valid*}
set command_ports {cmd_valid cmd_data*}
set return_ports {ret_valid* ret_tag* ret_status* ret_data*}
set hub_credits {u_hub.u_dispatch.credit_return*}
set hub_errors {u_hub.u_errors.error_event*}

set segments {}
foreach index {0 1 2 3} {
    lappend segments [list "hub lanes to slice $index commands" $hub_lanes [slice_pins $index $command_ports] {}]
}
lappend segments [list "hub lanes to corner station" $hub_lanes {} $corner_lanes]
foreach index {4 5 6 7} {
    lappend segments [list "corner station to slice $index commands" $corner_lanes [slice_pins $index $command_ports] {}]
}
foreach index {4 5 6 7} {
    lappend segments [list "slice $index returns to corner station" {} [slice_pins $index $return_ports] $corner_returns]
}
foreach index {0 1 2 3} {
    lappend segments [list "slice $index returns to hub" {} [slice_pins $index $return_ports] $hub_returns]
}
lappend segments [list "corner station returns to hub" $corner_returns {} $hub_returns]
foreach index {0 1 2 3} {
    lappend segments [list "slice $index credit to hub" {} [slice_pins $index cmd_credit] $hub_credits]
}
foreach index {4 5 6 7} {
    lappend segments [list "slice $index credit to corner station" {} [slice_pins $index cmd_credit] u_corner.credit_out*]
}
lappend segments [list "corner station credits to hub" u_corner.credit_out* {} $hub_credits]
foreach index {0 1 2 3} {
    lappend segments [list "slice $index errors to hub" {} [slice_pins $index err_event*] $hub_errors]
}
foreach index {4 5 6 7} {
    lappend segments [list "slice $index errors to corner station" {} [slice_pins $index err_event*] u_corner.error_out*]
}
lappend segments [list "corner station errors to hub" u_corner.error_out* {} $hub_errors]

# Hold runs outward: the hub to stop 0, each near stop to the next, stop 3 to the corner
# station, and the corner station up the far stops.
set hold_sources [list u_hub.u_return.hold* {*}[lmap index {0 1 2} { string cat "g_slice?$index?.u_stop.hold_seen*" }] \
    g_slice?3?.u_stop.hold_seen* u_corner.hold_out* {*}[lmap index {4 5 6} { string cat "g_slice?$index?.u_stop.hold_seen*" }]]
set hold_sinks [list {*}[lmap index {0 1 2 3} { string cat "g_slice?$index?.u_stop.hold_seen*" }] u_corner.hold_out* \
    {*}[lmap index {4 5 6 7} { string cat "g_slice?$index?.u_stop.hold_seen*" }]]
set hold_names {"hub hold to stop 0" "stop 0 hold to stop 1" "stop 1 hold to stop 2" "stop 2 hold to stop 3"
    "stop 3 hold to corner station" "corner station hold to stop 4" "stop 4 hold to stop 5" "stop 5 hold to stop 6"
    "stop 6 hold to stop 7"}
foreach name $hold_names source $hold_sources sink $hold_sinks {
    lappend segments [list $name $source {} $sink]
}

# Worst path of each segment: setup at SS, hold at FF
set side [expr {$corner eq "SS" ? "max" : "min"}]
set table [open $flat_dir/segments_$corner.tsv w]
foreach segment $segments {
    lassign $segment name from through to
    set options {}
    if {[llength $from]} { lappend options -from [get_cells $from] }
    if {[llength $through]} { lappend options -through [get_pins $through] }
    if {[llength $to]} { lappend options -to [get_cells $to] }
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$options]
    if {![llength $ends]} {
        puts $table [join [list $name none - -] \t]
        continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    puts $table [join [list $name [format %.1f $slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]] \t]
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

set suffix [string tolower $corner]
set scene [lindex [sta::scenes] 0]
set kind [expr {$corner eq "SS" ? "setup" : "hold"}]
set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
set summary [open $flat_dir/summary_$corner.txt w]
puts $summary [format "%s_wns_%s %.1f" $kind $suffix [expr {min(0.0, $worst)}]]
puts $summary [format "%s_tns_%s %.1f" $kind $suffix $total]
puts $summary [format "# %s worst slack %s %.1f ps" $kind $suffix $worst]
puts $summary "unannotated_loaded_drivers_$suffix $unannotated"
if {$top_clock eq "ideal"} {
    puts $summary [format "# top registers at %.1f ps, ideal" $slice_latency]
}
close $summary

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay [expr {$corner eq "SS" ? "max" : "min"}] -group_path_count 10 -format end -digits 1
