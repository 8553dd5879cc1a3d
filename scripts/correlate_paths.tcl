# Trunk paths of the top timed at SS on sign-off's extraction or on the flow's estimates, one source a session

source flow/eru_top/setup.tcl

set source $::env(CORRELATE_SOURCE)
set paths_file $::env(CORRELATE_PATHS)
set change [expr {[info exists ::env(CORRELATE_CHANGE)] ? $::env(CORRELATE_CHANGE) : ""}]

proc require_file {path} {
    if {![file readable $path]} {
        error "correlation: cannot read $path"
    }
    return $path
}

# Parasitics
# Sign-off's extraction is of the routed database. The estimates are made the way the
# flow's own stages make them: placement's on the tree's database, whose cells and
# places the later stages keep, and the global route's on its own. A proposal is a
# script of estimate settings, sourced after the flow's own.
proc read_proposal {} {
    if {[info exists ::env(CORRELATE_PROPOSAL)] && $::env(CORRELATE_PROPOSAL) ne ""} {
        source [require_file $::env(CORRELATE_PROPOSAL)]
        utl::report "Correlation: estimates with $::env(CORRELATE_PROPOSAL)"
    }
}

proc estimate {} {
    switch $::source {
        placement { estimate_parasitics -placement -spef_file $::stage_dir/estimate.spef }
        global_route { estimate_parasitics -global_routing -spef_file $::stage_dir/estimate.spef }
    }
}

switch $source {
    signoff {
        read_top_stage 6_final
        read_built_constraints
        read_spef [require_file $::env(CORRELATE_SPEF)]
    }
    placement {
        read_top_stage 4_cts
        read_built_constraints
        read_proposal
    }
    global_route {
        read_top_stage 5_global_route
        read_built_constraints
        read_proposal
    }
    default {
        error "correlation: CORRELATE_SOURCE is $source, not signoff, placement or global_route"
    }
}
estimate

# Changes to try
# Each change alters the netlist or the places in this session only, and the classes below
# are timed again. The wires that sign-off extracted stay, so on its extraction only a
# change of cell sizes can be tried.
set block [ord::get_db_block]

proc pin_place {pin} {
    lassign [$pin getAvgXY] found x y
    if {!$found} {
        set box [[$pin getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [um $x] [um $y]
}

# Span of a net from its driver to its farthest load, in microns
proc reach {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    lassign [pin_place $driver] x y
    set far 0
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        lassign [pin_place $pin] px py
        set far [expr {max($far, abs($px - $x) + abs($py - $y))}]
    }
    return $far
}

# The size that a long wire's driver is given, or "" if it is that large already
proc larger {master} {
    foreach {pattern size} {{^BUFx(2|3|4|4f|5|6f|8|10)_} BUFx12f_ {^AO21x1_} AO21x2_ {^INVx(1|2|3|4|5|6)_} INVx8_} {
        if {[regexp $pattern $master]} { return [regsub $pattern $master $size] }
    }
    return ""
}

foreach step $change {
    switch $step {
        drivers {
            # Every driver of a wire of 100 um or more gets at least a BUFx12f, an AO21x2 or
            # an INVx8 of its own threshold, as repair would give it for sign-off's wires.
            set db [ord::get_db]
            set resized 0
            foreach net [$block getNets] {
                if {[$net getSigType] ne "SIGNAL" || [reach $net] < 100} continue
                set inst [[$net getFirstOutput] getInst]
                set size [larger [[$inst getMaster] getName]]
                if {$size eq "" || [$db findMaster $size] eq "NULL"} continue
                $inst swapMaster [$db findMaster $size]
                incr resized
            }
            utl::report "Correlation: $resized drivers of long wires resized"
        }
        roots {
            # A lane whose first station is in the band east of slice 1 starts 265 um from
            # it. Its repeater in the hub moves from beside the lane register to the hub's
            # east edge, level with it.
            set hub_right [um [[[lindex [slices_in_order] 0] getBBox] xMin]]
            set moved 0
            foreach inst [$block getInsts] {
                if {![string match trunk_root* [$inst getName]]} continue
                lassign [$inst getLocation] x y
                if {[um $x] >= $hub_right} continue
                set net [[$inst findITerm Y] getNet]
                set far 0
                foreach pin [$net getITerms] {
                    if {[$pin isInputSignal]} { set far [expr {max($far, [lindex [pin_place $pin] 0])}] }
                }
                if {$far < 200} continue
                set width [um [[$inst getMaster] getWidth]]
                $inst setLocation [dbu [expr {$hub_right - 1.0 - $width}]] $y
                incr moved
            }
            utl::report "Correlation: $moved hub repeaters moved to the hub's east edge"
        }
        stations {
            # Every lane of the horizontal arm gets a repeater in each band that its stretches
            # pass over, 110 um apart, level with the repeater that drives the stretch.
            # The flow keeps the repeaters and their nets from repair, which also keeps
            # them from insert_buffer, so this session frees them first.
            set bands [lrange [channel_bands] 0 [expr {$near_slices - 1}]]
            foreach inst [$block getInsts] {
                if {![regexp {^trunk_(root|repeater)} [$inst getName]]} continue
                $inst setDoNotTouch 0
                [[$inst findITerm Y] getNet] setDoNotTouch 0
            }
            set added 0
            foreach inst [$block getInsts] {
                if {![regexp {^trunk_(root|repeater)} [$inst getName]]} continue
                lassign [pin_place [$inst findITerm Y]] x y
                if {$y >= [arm_top] || $x >= [lindex [lindex $bands end] 2] + 10} continue
                set net [[$inst findITerm Y] getNet]
                foreach band [lreverse $bands] {
                    lassign $band x1 y1 x2 y2
                    set middle [expr {($x1 + $x2) / 2}]
                    if {$middle < $x + 60} continue
                    set loads {}
                    set far 0
                    foreach pin [$net getITerms] {
                        if {![$pin isInputSignal]} continue
                        set px [lindex [pin_place $pin] 0]
                        if {$px >= $x2} { lappend loads [$pin getName] }
                        set far [expr {max($far, $px)}]
                    }
                    if {$far < $x2 + 60 || ![llength $loads]} continue
                    insert_buffer -buffer_cell $repeater_cell -load_pins $loads -location [list $middle $y] \
                        -buffer_name station_repeater -net_name station
                    incr added
                }
            }
            utl::report "Correlation: $added repeaters added in the horizontal arm's bands"
        }
        default {
            error "correlation: CORRELATE_CHANGE names $step, not drivers, roots or stations"
        }
    }
}
if {$change ne ""} { estimate }

# Sample
# Sign-off's session picks the worst path of each class of trunk path at SS, and every
# session then times exactly those paths, pin by pin.
proc slice_pins {index ports} {
    lmap port $ports { string cat "g_slice?$index?.u_slice/" $port }
}

proc objects {patterns} {
    set found {}
    foreach pattern $patterns {
        set objects [get_cells -quiet $pattern]
        if {![llength $objects]} { set objects [get_pins -quiet $pattern] }
        if {![llength $objects]} { error "correlation: $pattern is no cell or pin" }
        lappend found {*}$objects
    }
    return $found
}

set hub_lanes {u_hub.u_dispatch.lane_word* u_hub.u_dispatch.lane_field* u_hub.u_dispatch.lane_select*}
set corner_lanes {u_corner.lane_data_out* u_corner.lane_select_out*}
set corner_returns {u_corner.return_word_out* u_corner.return_valid_out*}
set hub_returns {u_hub.u_return.ret_data* u_hub.u_return.ret_valid*}
set commands {cmd_valid cmd_data*}
set returns {ret_valid* ret_tag* ret_status* ret_data*}

set classes [list \
    [list "slice 7 returns to corner station" {} [slice_pins 7 $returns] $corner_returns] \
    [list "slice 5 returns to corner station" {} [slice_pins 5 $returns] $corner_returns] \
    [list "corner station to slice 7 commands" $corner_lanes {} [slice_pins 7 $commands]] \
    [list "corner station to slice 5 commands" $corner_lanes {} [slice_pins 5 $commands]] \
    [list "hub lanes to slice 3 commands" $hub_lanes {} [slice_pins 3 $commands]] \
    [list "hub lanes to slice 1 commands" $hub_lanes {} [slice_pins 1 $commands]] \
    [list "hub lanes to corner station" $hub_lanes {} $corner_lanes] \
    [list "slice 3 returns to hub" {} [slice_pins 3 $returns] $hub_returns] \
    [list "corner station returns to hub" $corner_returns {} $hub_returns] \
    [list "slice 7 errors to corner station" {} [slice_pins 7 err_event*] u_corner.error_out*] \
    [list "corner station errors to hub" u_corner.error_out* {} u_hub.u_errors.error_event*]]

proc class_options {class} {
    lassign $class name from through to
    set options {}
    if {[llength $from]} { lappend options -from [objects $from] }
    if {[llength $through]} { lappend options -through [objects $through] }
    if {[llength $to]} { lappend options -to [objects $to] }
    return $options
}

if {$source eq "signoff" && $change eq ""} {
    set out [open $paths_file w]
    puts $out "# generated by scripts/correlate_paths.tcl on sign-off's extraction: class, slack (ps), pins"
    foreach class $classes {
        set path [lindex [find_timing_paths {*}[class_options $class] -scenes ss -path_delay max] 0]
        if {$path eq ""} { error "correlation: no path for [lindex $class 0]" }
        set pins [lmap point [get_property $path points] { get_full_name [get_property $point pin] }]
        puts $out [join [list [lindex $class 0] [format %.1f [get_property $path slack]] {*}$pins] \t]
    }
    close $out
}

# Worst slack of each class, whatever path it takes, and of the design
set out [open $stage_dir/classes.tsv w]
foreach class $classes {
    set path [lindex [find_timing_paths {*}[class_options $class] -scenes ss -path_delay max] 0]
    if {$path eq ""} { error "correlation: $source has no path for [lindex $class 0]" }
    puts $out [join [list [lindex $class 0] [format %.1f [get_property $path slack]]] \t]
}
set scene [sta::find_scene ss]
puts $out [format "design WNS\t%.1f\ndesign TNS\t%.1f" [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]]
close $out

# Paths pin by pin
# Each is timed from its first pin through every other to its last, so that the same
# cells and wires are compared across sessions. The JSON report gives slews, loads and
# places, and the arrivals are written again in full, since it rounds them to 1 ps. A
# changed netlist has other paths, so it is timed by class alone.
if {$change eq ""} {
    set in [open [require_file $paths_file]]
    set lines [lsearch -all -inline -not -glob [split [string trim [read $in]] \n] #*]
    close $in
    set summary [open $stage_dir/paths.tsv w]
    set index 0
    foreach line $lines {
        set fields [split $line \t]
        set name [lindex $fields 0]
        set pins [lrange $fields 2 end]
        set options [list -from [get_pins [lindex $pins 0]] -to [get_pins [lindex $pins end]]]
        foreach pin [lrange $pins 1 end-1] {
            lappend options -through [get_pins $pin]
        }
        set path [lindex [find_timing_paths {*}$options -scenes ss -path_delay max] 0]
        if {$path eq ""} { error "correlation: $source has no path for $name" }
        set found [lmap point [get_property $path points] { get_full_name [get_property $point pin] }]
        if {$found ne $pins} { error "correlation: $source times another path for $name" }
        report_checks {*}$options -scenes ss -path_delay max -format json -fields {capacitance slew} \
            > $stage_dir/path_$index.json
        set arrivals [open $stage_dir/path_$index.tsv w]
        foreach point [get_property $path points] {
            puts $arrivals [join [list [get_full_name [get_property $point pin]] [get_property $point arrival]] \t]
        }
        close $arrivals
        puts $summary [join [list $index $name [format %.1f [get_property $path slack]]] \t]
        incr index
    }
    close $summary
    utl::report "Correlation: $index paths timed on $source"
}
utl::report "Correlation: [llength $classes] classes timed on $source"
