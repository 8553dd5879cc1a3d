# Global route demand of the top against its real and its reserved track capacity

set db_file $::env(ROUTE_DB)
set report_file $::env(ROUTE_REPORT)
set threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 4}]
set route_layers {M2 M3 M4 M5 M6 M7}
set corridor_height 40.0
set worst_count 30

if {![file readable $db_file]} {
    error "route capacity: cannot read $db_file"
}
set_thread_count $threads
read_db $db_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "route capacity: $db_file holds no global route"
}

proc um {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Regions, as the top's global route stage draws them
# Slices are the block instances in the order of their index. Those in N are the
# horizontal arm, with the corridor at their top, and the mirrored ones the vertical
# arm, with the corridor at their bottom.
proc slice_index {inst} {
    if {![regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        error "route capacity: no slice index in [$inst getName]"
    }
    return $index
}

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend slices $inst }
}
set slices [lsort -command {apply {{a b} { expr {[slice_index $a] - [slice_index $b]} }}} $slices]
set near [lmap inst $slices { expr {[$inst getOrient] eq "R0" ? $inst : [continue]} }]
set far [lmap inst $slices { expr {[$inst getOrient] eq "MX" ? $inst : [continue]} }]
if {![llength $near] || ![llength $far]} {
    error "route capacity: found [llength $near] slices in N and [llength $far] mirrored"
}

# The router's edge: one row over the highest row that starts at the west edge
set arm_top 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] == 0} { set arm_top [expr {max($arm_top, [$box yMax] + [[$row getSite] getHeight])}] }
}
set arm_top [um $arm_top]

set die [$block getDieArea]
set die_right [um [$die xMax]]
set regions [dict create]
dict set regions hub [list 0 0 [um [[[lindex $near 0] getBBox] xMin]] $arm_top]
foreach inst $near next [concat [lrange $near 1 end] [list [lindex $far 0]]] {
    set box [$inst getBBox]
    set index [slice_index $inst]
    dict set regions corridor$index [list [um [$box xMin]] [expr {[um [$box yMax]] - $corridor_height}] \
        [um [$box xMax]] [um [$box yMax]]]
    dict set regions channel$index [list [um [$box xMax]] [um [$box yMin]] [um [[$next getBBox] xMin]] [um [$box yMax]]]
}
dict set regions corner [list [um [[[lindex $far 0] getBBox] xMin]] 0 $die_right $arm_top]
set below $arm_top
foreach inst $far {
    set box [$inst getBBox]
    set index [slice_index $inst]
    dict set regions channel$index [list [um [$box xMin]] $below $die_right [um [$box yMin]]]
    dict set regions corridor$index [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] \
        [expr {[um [$box yMin]] + $corridor_height}]]
    set below [um [$box yMax]]
}
dict set regions margin [list [um [[[lindex $near 0] getBBox] xMin]] [um [[[lindex $near 0] getBBox] yMax]] \
    [um [[[lindex $far 0] getBBox] xMin]] $arm_top]
dict set regions outer [list [um [[[lindex $far 0] getBBox] xMax]] $arm_top $die_right [um [$die yMax]]]
set region_names [concat [dict keys $regions] other]

# Gcells
# An edge is counted at the gcell on its low side, and a gcell belongs to the region
# that holds its centre, as in the router's congestion report.
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set columns [llength $grid_x]
set rows [llength $grid_y]
set centre_x {}
foreach low $grid_x high [concat [lrange $grid_x 1 end] [list [$die xMax]]] {
    lappend centre_x [um [expr {($low + $high) / 2.0}]]
}
set centre_y {}
foreach low $grid_y high [concat [lrange $grid_y 1 end] [list [$die yMax]]] {
    lappend centre_y [um [expr {($low + $high) / 2.0}]]
}

set owner [lrepeat [expr {$columns * $rows}] other]
dict for {name box} $regions {
    lassign $box x1 y1 x2 y2
    set inside_x {}
    for {set x 0} {$x < $columns} {incr x} {
        set centre [lindex $centre_x $x]
        if {$centre >= $x1 && $centre < $x2} { lappend inside_x $x }
    }
    for {set y 0} {$y < $rows} {incr y} {
        set centre [lindex $centre_y $y]
        if {$centre < $y1 || $centre >= $y2} continue
        foreach x $inside_x {
            if {[lindex $owner [expr {$y * $columns + $x}]] eq "other"} {
                lset owner [expr {$y * $columns + $x}] $name
            }
        }
    }
}

# Demand
# A net takes its tracks on every gcell edge that one of its guides spans along the
# layer's direction. That is one track, or for a clock net under its non-default rule
# the rule's width and twice its spacing in tracks, rounded up, which is what the router
# was seen to count.
proc net_tracks {net layer} {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} { return 1 }
    set shape [[ord::get_db_tech] findLayer $layer]
    foreach layer_rule [$rule getLayerRules] {
        if {[$layer_rule getLayer] eq $shape} {
            return [expr {int(ceil(double([$layer_rule getWidth] + 2 * [$layer_rule getSpacing]) / [$shape getPitch]))}]
        }
    }
    return 1
}

proc guide_demand {array_name} {
    upvar $array_name demand
    array unset demand
    set grid [[ord::get_db_block] getGCellGrid]
    set guides 0
    foreach net [[ord::get_db_block] getNets] {
        array unset taken
        foreach guide [$net getGuides] {
            incr guides
            set layer [[$guide getLayer] getName]
            if {$layer ni $::route_layers} continue
            set box [$guide getBox]
            set x1 [$grid getXIdx [$box xMin]]
            set x2 [$grid getXIdx [expr {[$box xMax] - 1}]]
            set y1 [$grid getYIdx [$box yMin]]
            set y2 [$grid getYIdx [expr {[$box yMax] - 1}]]
            if {$::horizontal($layer)} {
                for {set y $y1} {$y <= $y2} {incr y} {
                    for {set x $x1} {$x < $x2} {incr x} { set taken($layer,$x,$y) 1 }
                }
            } else {
                for {set x $x1} {$x <= $x2} {incr x} {
                    for {set y $y1} {$y < $y2} {incr y} { set taken($layer,$x,$y) 1 }
                }
            }
        }
        foreach edge [array names taken] {
            incr demand($edge) [net_tracks $net [lindex [split $edge ,] 0]]
        }
    }
    return $guides
}

foreach layer $route_layers {
    set horizontal($layer) [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"}]
}

# Free tracks of every edge
# The database keeps each gcell's tracks as its capacity, and as its usage the demand
# plus what blockages and adjustments took.
proc capacity_pass {kind array_name} {
    upvar $array_name demand
    global route_layers horizontal columns rows owner grid tech total edge_capacity
    foreach layer $route_layers {
        set shape [$tech findLayer $layer]
        set last_x [expr {$horizontal($layer) ? $columns - 1 : $columns}]
        set last_y [expr {$horizontal($layer) ? $rows : $rows - 1}]
        for {set y 0} {$y < $last_y} {incr y} {
            for {set x 0} {$x < $last_x} {incr x} {
                set taken [expr {[info exists demand($layer,$x,$y)] ? $demand($layer,$x,$y) : 0}]
                set free [expr {int([$grid getCapacity $shape $x $y] - [$grid getUsage $shape $x $y]) + $taken}]
                dict incr total [lindex $owner [expr {$y * $columns + $x}]],$layer,$kind $free
                if {[info exists ::routed($layer,$x,$y)]} { set edge_capacity($kind,$layer,$x,$y) $free }
            }
        }
    }
}

# Route as stored
set total [dict create]
set guides [guide_demand routed]
if {$guides == 0} {
    error "route capacity: $db_file holds no route guides"
}
capacity_pass reserved routed

# Real capacity
# The same nets are routed again in this session with no adjustment, which leaves the
# router's blockages and the tracks that it frees for pins inside them. The database
# keeps the layer adjustments of the stage that wrote it, so they are set to zero here,
# and the clock nets lose their rule, so that every net takes one track. The session
# never writes the database.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}
set layer_range [lindex $route_layers 0]-[lindex $route_layers end]
set_routing_layers -signal $layer_range
set_global_routing_layer_adjustment $layer_range 0
global_route -allow_congestion -congestion_iterations 0 -critical_nets_percentage 0
set grid [$block getGCellGrid]
guide_demand again
capacity_pass real again

# Demand and overflow by region and layer
set worst(real) {}
set worst(reserved) {}
set over_edges [dict create]
foreach edge [array names routed] {
    lassign [split $edge ,] layer x y
    set region [lindex $owner [expr {$y * $columns + $x}]]
    set taken $routed($edge)
    dict incr total $region,$layer,demand $taken
    foreach kind {real reserved} {
        set short [expr {$taken - $edge_capacity($kind,$edge)}]
        if {$short > 0} {
            dict incr total $region,$layer,over_$kind $short
            dict incr over_edges $kind
        }
    }
    foreach kind {real reserved} {
        set short [expr {$taken - $edge_capacity($kind,$edge)}]
        if {$short > 0} { lappend worst($kind) [list $short $layer $x $y $taken] }
    }
}

proc value {key} {
    expr {[dict exists $::total $key] ? [dict get $::total $key] : 0}
}

proc share {part whole} {
    expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}
}

set out [open $report_file w]
puts $out "Global route demand against track capacity, [file normalize $db_file]"
puts $out "Written by scripts/route_capacity.tcl."
puts $out "Capacity and demand are in tracks summed over the gcell edges of a region and layer."
puts $out "Real capacity is the router's with its blockages and no adjustment, reserved capacity"
puts $out "what the route had after the flow's adjustments. Overflow is summed edge by edge."
puts $out ""
puts $out [format "%-11s %-5s %9s %9s %9s %7s %7s %10s %10s" Region Layer Demand Real Reserved \
    "Real%" "Res.%" "Over real" "Over res."]
foreach region $region_names {
    foreach layer $route_layers {
        set demand [value $region,$layer,demand]
        set real [value $region,$layer,real]
        set reserved [value $region,$layer,reserved]
        if {$real == 0 && $demand == 0} continue
        puts $out [format "%-11s %-5s %9d %9d %9d %7.1f %7.1f %10d %10d" $region $layer $demand $real $reserved \
            [share $demand $real] [share $demand $reserved] [value $region,$layer,over_real] \
            [value $region,$layer,over_reserved]]
    }
}

puts $out ""
puts $out [format "%-11s %10s %10s %10s %10s" Region "Over real" "Over res." "H res." "V res."]
set sum_real 0
set sum_reserved 0
foreach region $region_names {
    set row [dict create real 0 reserved 0 h 0 v 0]
    foreach layer $route_layers {
        dict incr row real [value $region,$layer,over_real]
        set over [value $region,$layer,over_reserved]
        dict incr row reserved $over
        dict incr row [expr {$horizontal($layer) ? "h" : "v"}] $over
    }
    incr sum_real [dict get $row real]
    incr sum_reserved [dict get $row reserved]
    puts $out [format "%-11s %10d %10d %10d %10d" $region {*}[dict values $row]]
}

puts $out ""
puts $out [format "%-6s %10s %10s" Layer "Over real" "Over res."]
foreach layer $route_layers {
    set over_real 0
    set over_reserved 0
    foreach region $region_names {
        incr over_real [value $region,$layer,over_real]
        incr over_reserved [value $region,$layer,over_reserved]
    }
    puts $out [format "%-6s %10d %10d" $layer $over_real $over_reserved]
}

foreach kind {real reserved} {
    if {![llength $worst($kind)]} continue
    puts $out ""
    puts $out "Worst edges against the $kind capacity (gcell on the edge's low side, um)"
    puts $out [format "%-6s %-20s %-10s %7s %7s %9s" Layer Gcell Region Demand Real Reserved]
    foreach item [lrange [lsort -integer -decreasing -index 0 $worst($kind)] 0 [expr {$worst_count - 1}]] {
        lassign $item short layer x y taken
        set place [format "(%.2f, %.2f)" [um [lindex $grid_x $x]] [um [lindex $grid_y $y]]]
        puts $out [format "%-6s %-20s %-10s %7d %7d %9d" $layer $place [lindex $owner [expr {$y * $columns + $x}]] \
            $taken $edge_capacity(real,$layer,$x,$y) $edge_capacity(reserved,$layer,$x,$y)]
    }
}

# Every edge over either capacity, for a closer look
if {[info exists ::env(ROUTE_EDGES)]} {
    set edges [open $::env(ROUTE_EDGES) w]
    puts $edges "# written by scripts/route_capacity.tcl from [file normalize $db_file]"
    puts $edges "layer\tx_um\ty_um\tregion\tdemand\treal\treserved"
    foreach edge [lsort -dictionary [array names routed]] {
        if {$routed($edge) <= $edge_capacity(reserved,$edge) && $routed($edge) <= $edge_capacity(real,$edge)} continue
        lassign [split $edge ,] layer x y
        puts $edges [join [list $layer [um [lindex $grid_x $x]] [um [lindex $grid_y $y]] \
            [lindex $owner [expr {$y * $columns + $x}]] $routed($edge) $edge_capacity(real,$edge) \
            $edge_capacity(reserved,$edge)] \t]
    }
    close $edges
}

# Every edge has at least the capacity that the adjustments left it. An edge with more
# reserved than real capacity means the demand was read wrong from the guides.
set inverted 0
foreach edge [lsort -dictionary [array names routed]] {
    if {$edge_capacity(reserved,$edge) <= $edge_capacity(real,$edge)} continue
    incr inverted
    if {$inverted <= $worst_count} {
        lassign [split $edge ,] layer x y
        lappend inverted_edges [format "%-6s (%.2f, %.2f) demand %d, real %d, reserved %d" $layer \
            [um [lindex $grid_x $x]] [um [lindex $grid_y $y]] $routed($edge) $edge_capacity(real,$edge) \
            $edge_capacity(reserved,$edge)]
    }
}
set summary [format "Overflow: %d tracks on %d edges against the real capacity, %d on %d against the reserved" \
    $sum_real [expr {[dict exists $over_edges real] ? [dict get $over_edges real] : 0}] $sum_reserved \
    [expr {[dict exists $over_edges reserved] ? [dict get $over_edges reserved] : 0}]]
puts $out ""
puts $out $summary
puts $out "Edges with more reserved than real capacity: $inverted"
if {$inverted > 0} {
    puts $out [join $inverted_edges \n]
}
close $out
puts $summary
if {$inverted > 0} {
    error "route capacity: $inverted edges have more reserved than real capacity"
}
