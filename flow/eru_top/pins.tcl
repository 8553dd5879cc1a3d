# eru_top pins, sourced by the floorplan once the slices are placed

set tech [ord::get_db_tech]

# Link ports of a slice, each with the slice pin it is wired to
proc link_pairs {inst} {
    set pairs {}
    foreach pin [$inst getITerms] {
        if {![regexp {^(nreq|nrsp)_} [[$pin getMTerm] getName]]} continue
        set net [$pin getNet]
        if {$net eq "NULL"} continue
        foreach port [$net getBTerms] {
            lappend pairs [list $port $pin]
        }
    }
    return $pairs
}

proc pin_layer {pin} {
    set shape [lindex [[lindex [[$pin getMTerm] getMPins] 0] getGeometry] 0]
    [$shape getTechLayer] getName
}

proc pin_center_x {pin} {
    set box [$pin getBBox]
    expr {([um [$box xMin]] + [um [$box xMax]]) / 2}
}

# Nearest track of a vertical layer to x
proc track_x {layer x} {
    set grid [[ord::get_db_block] findTrackGrid [$::tech findLayer $layer]]
    set best {}
    foreach track [$grid getGridX] {
        set track [um $track]
        if {$best eq {} || abs($track - $x) < abs($best - $x)} { set best $track }
    }
    return $best
}

# Track positions of a horizontal layer between two heights, every step tracks
proc track_slots {layer low high step} {
    set grid [[ord::get_db_block] findTrackGrid [$::tech findLayer $layer]]
    set slots {}
    set count 0
    foreach y [$grid getGridY] {
        set y [um $y]
        if {$y < $low || $y > $high} continue
        if {$count % $step == 0} { lappend slots [list $y $layer] }
        incr count
    }
    return $slots
}

set link_ports {}

# Near slices: north edge of the horizontal arm
# Each port stands straight above the slice pin it feeds, on the same layer, so each
# link is a short vertical wire through the margin.
foreach inst [lrange $slices 0 [expr {$near_slices - 1}]] {
    foreach pair [link_pairs $inst] {
        lassign $pair port pin
        set layer [pin_layer $pin]
        set width [um [[$tech findLayer $layer] getWidth]]
        place_pin -pin_name [$port getName] -layer $layer \
            -location [list [pin_center_x $pin] [expr {$arm_top - $notch_inset - $pin_depth / 2}]] \
            -pin_size [list $width $pin_depth]
        lappend link_ports [$port getName]
    }
}

# Far slices: west edge of the vertical arm
# The ports spread evenly over the router's edge beside the slice's channel and its
# corridor, 50 um, in the order of the slice pins from west to east, so that the nearest
# pins take the lowest slots. A link wire comes down from its pin into the channel and
# runs west, and one whose port stands beside the corridor climbs on M7 at the channel's
# west end and runs on over the corridor's M4 or M6. Beside the channel alone, the ports
# took every track there, and the links left the channel no room for the stop. The pin
# placer leaves this inner edge of the L alone.
foreach inst [lrange $slices $near_slices end] {
    set low [expr {[dict get $channel_bottoms [slice_index $inst]] + $notch_margin}]
    set high [expr {[um [lindex [$inst getLocation] 1]] + $corridor_height - $notch_margin}]
    set slots {}
    foreach layer $notch_layers {
        lappend slots {*}[track_slots $layer $low $high $notch_pitch_tracks]
    }
    set slots [lsort -real -index 0 $slots]
    set pairs [lsort -real -index 0 [lmap pair [link_pairs $inst] {
        list [pin_center_x [lindex $pair 1]] [lindex $pair 0]
    }]]
    if {[llength $pairs] > [llength $slots]} {
        error "pins: [llength $pairs] link ports of [$inst getName] for [llength $slots] slots"
    }
    set spread [expr {double([llength $slots]) / [llength $pairs]}]
    set rank 0
    foreach pair $pairs {
        lassign [lindex $slots [expr {int($rank * $spread)}]] y layer
        set width [um [[$tech findLayer $layer] getWidth]]
        place_pin -pin_name [[lindex $pair 1] getName] -layer $layer \
            -location [list [expr {$corner_left + $notch_inset + $pin_depth / 2}] $y] \
            -pin_size [list $pin_depth $width]
        lappend link_ports [[lindex $pair 1] getName]
        incr rank
    }
}

# Link reset: router edge above the hub
set width [um [[$tech findLayer $north_layer] getWidth]]
place_pin -pin_name link_rst_n -layer $north_layer \
    -location [list [track_x $north_layer [expr {$hub_right / 2}]] [expr {$arm_top - $notch_inset - $pin_depth / 2}]] \
    -pin_size [list $width $pin_depth]
lappend link_ports link_rst_n

# Core clock: router edge at the inner corner of the L
# The router shares clk and the corner is the middle of the tree's reach, about 700 um
# from the hub's west end and from the top of the vertical arm. From the hub's west edge
# the far slices were 1.4 mm away, and the tree's insertion was near 780 ps at SS.
place_pin -pin_name clk -layer $north_layer \
    -location [list [track_x $north_layer [expr {$corner_left - $clock_pin_offset}]] [expr {$arm_top - $notch_inset - $pin_depth / 2}]] \
    -pin_size [list $width $pin_depth]
lappend link_ports clk

# Slice chain ends: east edge
# The slices' chains run along each arm, so the last slice of the horizontal arm (3), and
# the first (4) and last (7) of the vertical arm, hold chain ends far from the hub. Their
# scan ports stand on the die's east edge, level with the slice pin on the same layer.
# On the hub's west edge each of these 72 wires ran the length of an arm, through the
# corridors, and its repair buffers filled the channels' bands.
set east_ports {}
foreach {slice_place pin_bus port_bus offset} [list \
        [expr {$near_slices - 1}] scan_out scan_out 0 \
        $near_slices scan_in scan_in $slice_scan_chains \
        [expr {[llength $slices] - 1}] scan_out scan_out $slice_scan_chains] {
    set inst [lindex $slices $slice_place]
    for {set index 0} {$index < $slice_scan_chains} {incr index} {
        set pin [$inst findITerm "$pin_bus\[$index\]"]
        set layer [pin_layer $pin]
        set box [$pin getBBox]
        set name "$port_bus\[[expr {$offset + $index}]\]"
        place_pin -pin_name $name -layer $layer \
            -location [list [expr {$die_right - $pin_depth / 2}] [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]] \
            -pin_size [list $pin_depth [um [[$tech findLayer $layer] getWidth]]]
        lappend east_ports $name
    }
}

# Hub ports: west edge
# Core ports, AHB-Lite, clocks, resets and the top's own scan chains. The placer orders
# them against the hub's logic.
set west_ports {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    if {[$port getName] in $link_ports || [$port getName] in $east_ports} continue
    lappend west_ports [$port getName]
}
set_io_pin_constraint -pin_names $west_ports -region left:0-$arm_top
place_pins -hor_layers $west_layers -ver_layers $north_layer -min_distance $pin_pitch_tracks -min_distance_in_tracks
utl::report "Pins: [llength $link_ports] on the router edges, [llength $west_ports] on the west edge, [llength $east_ports] on the east edge"
