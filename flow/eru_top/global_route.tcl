# eru_top global route: congestion by layer and region, timing on the routes, repair

source flow/eru_top/setup.tcl

read_top_stage 4_cts
read_built_constraints
set block [ord::get_db_block]

# Regions
# Each near slice has its corridor at its top, each far slice (FS) at its bottom. The
# horizontal arm's channels run north-south between the slices, the vertical arm's
# east-west below each far slice. The margin runs above the near slices, the outer
# channel east of the far ones. Boxes are {x1 y1 x2 y2} in microns.
set slices [slices_in_order]
set near [lrange $slices 0 [expr {$near_slices - 1}]]
set far [lrange $slices $near_slices end]
set die [$block getDieArea]
set die_right [um [$die xMax]]
set regions [dict create]
dict set regions hub [list 0 0 [um [[[lindex $near 0] getBBox] xMin]] [arm_top]]
foreach inst $near next [concat [lrange $near 1 end] [list [lindex $far 0]]] {
    set box [$inst getBBox]
    set index [slice_index $inst]
    dict set regions corridor$index [list [um [$box xMin]] [expr {[um [$box yMax]] - $corridor_height}] \
        [um [$box xMax]] [um [$box yMax]]]
    dict set regions channel$index [list [um [$box xMax]] [um [$box yMin]] [um [[$next getBBox] xMin]] [um [$box yMax]]]
}
dict set regions corner [list [um [[[lindex $far 0] getBBox] xMin]] 0 $die_right [arm_top]]
set below [arm_top]
foreach inst $far {
    set box [$inst getBBox]
    set index [slice_index $inst]
    dict set regions channel$index [list [um [$box xMin]] $below $die_right [um [$box yMin]]]
    dict set regions corridor$index [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] \
        [expr {[um [$box yMin]] + $corridor_height}]]
    set below [um [$box yMax]]
}
dict set regions margin [list [um [[[lindex $near 0] getBBox] xMin]] [um [[[lindex $near 0] getBBox] yMax]] \
    [um [[[lindex $far 0] getBBox] xMin]] [arm_top]]
dict set regions outer [list [um [[[lindex $far 0] getBBox] xMax]] [arm_top] $die_right [um [$die yMax]]]

proc region_of {x y} {
    dict for {name box} $::regions {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} { return $name }
    }
    return other
}

set channel_route_cut 0.2
set channel_top_route_cut 0.15

# Global route
# The slices' corridors are open on M4 and M6 only, as their abstract says. Those two
# layers carry the trunk and reach no cell pin in the corridors, so they keep nearly all
# their tracks, as the slice's M6 does. M7 reaches no pin anywhere.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_global_routing_layer_adjustment M4 $trunk_route_adjustment
set_global_routing_layer_adjustment M6 $trunk_route_adjustment
set_global_routing_layer_adjustment M7 $top_route_adjustment

# Off the slices the trunk's layers meet cells, repeaters and the stations' vias, and
# the detailed router found them far fuller than a 5% reserve says: with it, global
# routing left 1,833 tracks short and detailed routing 51,014 violations, nearly all in
# the channels, the margin and the corner square. There they keep a fifth of M4 and M6
# and 15% of M7 in reserve.
dict for {name box} $regions {
    if {![regexp {^(hub|channel\d+|corner|margin|outer)$} $name]} continue
    set_global_routing_region_adjustment $box -layer M4 -adjustment $channel_route_cut
    set_global_routing_region_adjustment $box -layer M6 -adjustment $channel_route_cut
    set_global_routing_region_adjustment $box -layer M7 -adjustment $channel_top_route_cut
}
global_route -congestion_report_file $stage_dir/congestion.rpt -congestion_iterations $route_iterations -allow_congestion -verbose

# Overflow and use by region
# The router's report lists each gcell edge that is short of tracks, with the tracks
# it lacks, by direction. Use by layer is the length of the guides on a layer inside a
# region, along the layer's direction, over the length of all its tracks there.
set route_layers {M2 M3 M4 M5 M6 M7}

proc region_overflow {file} {
    set places [dict create]
    if {![file exists $file]} { return $places }
    set in [open $file]
    set kind ""
    set lacking 0
    foreach line [split [read $in] \n] {
        regexp {violation type: (\S+)} $line -> kind
        regexp {congestion:\s*(\d+)} $line -> lacking
        if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} \
                $line -> x1 y1 x2 y2]} {
            dict incr places "[region_of [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] $kind" $lacking
            set lacking 0
        }
    }
    close $in
    return $places
}

proc region_use {} {
    set tech [ord::get_db_tech]
    set demand [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach guide [$net getGuides] {
            set layer [[$guide getLayer] getName]
            if {$layer ni $::route_layers} continue
            set shape [$guide getBox]
            set gx1 [um [$shape xMin]]
            set gy1 [um [$shape yMin]]
            set gx2 [um [$shape xMax]]
            set gy2 [um [$shape yMax]]
            set across [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"}]
            dict for {name box} $::regions {
                lassign $box x1 y1 x2 y2
                if {$gx2 <= $x1 || $gx1 >= $x2 || $gy2 <= $y1 || $gy1 >= $y2} continue
                set length [expr {$across ? min($x2, $gx2) - max($x1, $gx1) : min($y2, $gy2) - max($y1, $gy1)}]
                dict set demand $name $layer [expr {[dict exists $demand $name $layer] ? [dict get $demand $name $layer] + $length : $length}]
            }
        }
    }
    set use [dict create]
    dict for {name box} $::regions {
        lassign $box x1 y1 x2 y2
        foreach layer $::route_layers {
            set shape [$tech findLayer $layer]
            set pitch [um [$shape getPitch]]
            set capacity [expr {[$shape getDirection] eq "HORIZONTAL" ? ($y2 - $y1) / $pitch * ($x2 - $x1) : ($x2 - $x1) / $pitch * ($y2 - $y1)}]
            set length [expr {[dict exists $demand $name $layer] ? [dict get $demand $name $layer] : 0.0}]
            dict set use $name $layer [expr {$capacity > 0 ? 100.0 * $length / $capacity : 0.0}]
        }
    }
    return $use
}

proc congestion_report {file} {
    set places [region_overflow $::stage_dir/congestion.rpt]
    set use [region_use]
    set out [open $file w]
    puts $out "Region        tracks lacking (H V)   use of each layer's tracks (%)"
    puts $out [format "%-12s %7s %7s  %s" "" H V [join [lmap layer $::route_layers { format %6s $layer }] ""]]
    set total 0
    dict for {name box} $::regions {
        set row {}
        foreach kind {Horizontal Vertical} {
            set value [expr {[dict exists $places "$name $kind"] ? [dict get $places "$name $kind"] : 0}]
            lappend row $value
            incr total $value
        }
        puts $out [format "%-12s %7d %7d  %s" $name {*}$row \
            [join [lmap layer $::route_layers { format %6.0f [dict get $use $name $layer] }] ""]]
    }
    set row {}
    foreach kind {Horizontal Vertical} {
        set value [expr {[dict exists $places "other $kind"] ? [dict get $places "other $kind"] : 0}]
        lappend row $value
        incr total $value
    }
    puts $out [format "%-12s %7d %7d" other {*}$row]
    puts $out "Worst regions"
    foreach {place value} [lrange [lsort -integer -decreasing -stride 2 -index 1 $places] 0 15] {
        puts $out [format "  %-24s %8d" $place $value]
    }
    close $out
    return $total
}

set overflow [congestion_report $stage_dir/congestion_regions.rpt]
puts [exec cat $stage_dir/congestion_regions.rpt]
utl::report "Global route: $overflow tracks lacking"

# Timing on the routes
estimate_parasitics -global_routing
read_built_constraints
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair on global routes
# Only a route without overflow is repaired. Over full regions the routes detour, and
# repair would size and buffer for wires that must change anyway.
if {$overflow == 0} {
    global_route -start_incremental
    repair_design
    repair_timing -setup
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    check_placement
    set overflow [congestion_report $stage_dir/congestion_regions.rpt]
    utl::report "Global route after repair: overflow $overflow"
}

report_clock_tree $stage_dir/clock.rpt
report_stage
drop_clock_probes
write_flow_checks global_route_overflow $overflow
save_stage 5_global_route
write_guides $stage_dir/5_global_route.guide
