# eru_top floorplan: L-shaped die, slices, taps and pins

source flow/eru_top/setup.tcl

read_physical_views
read_timing_views
read_verilog $::env(NETLIST)
link_design $design
read_constraints

# Scan flops
swap_top_scan_flops scan_en

set block [ord::get_db_block]
set slices [slices_in_order]
if {[llength $slices] != 2 * $near_slices} {
    error "floorplan: [expr {2 * $near_slices}] $macro_master instances expected, [llength $slices] found"
}

# Grid
foreach lib [[ord::get_db] getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL"} break
}
set site_width [um [$site_master getWidth]]
set row_height [um [$site_master getHeight]]
proc snap {value step} { expr {floor($value / $step + 1e-6) * $step} }
set slice_master [[lindex $slices 0] getMaster]
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]

# Tracks count from the die's corner at the origin, whatever the outline, so a
# provisional square gives them for the alignment below. The real die replaces it.
set bound [expr {2 * ($hub_width + 6 * ($slice_width + $channel_width) + 6 * ($slice_height + $channel_width))}]
initialize_floorplan -site $site -die_area [list 0 0 $bound $bound] -core_area [list 0 0 $bound $bound]
source $platform_dir/openRoad/make_tracks.tcl

# Track alignment
# A slice must land with its signal pins on the top's tracks. For each pin layer this
# fixes the slice's origin modulo the track pitch, and a mirrored copy is fixed through
# its height as well. In x the origin also stays on the site grid. The place is moved
# down and left, never up or right, so that no channel grows past its width. Pins on
# two horizontal layers whose tracks are offset by a quarter pitch, such as M4 and M6,
# have no common place in a mirrored copy: the place that puts most pins on track is
# taken, and the rest are reported.
proc track_origin {layer axis} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]
}

# {layer origin pitch local} -> number of pins, for the pins that the axis positions
proc pin_rules {master axis mirrored} {
    set size [expr {$axis eq "x" ? [$master getWidth] : [$master getHeight]}]
    set rules {}
    foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set shape [lindex [[lindex [$term getMPins] 0] getGeometry] 0]
        set layer [$shape getTechLayer]
        if {([$layer getDirection] eq "VERTICAL") != ($axis eq "x")} continue
        if {$axis eq "x"} {
            set center [expr {([$shape xMin] + [$shape xMax]) / 2}]
        } else {
            set center [expr {([$shape yMin] + [$shape yMax]) / 2}]
        }
        lassign [track_origin [$layer getName] $axis] origin pitch
        set local [expr {($mirrored ? $size - $center : $center) % $pitch}]
        dict incr rules [list [$layer getName] $origin $pitch $local]
    }
    return $rules
}

proc aligned {master axis mirrored target} {
    set rules [pin_rules $master $axis $mirrored]
    set period [expr {$axis eq "x" ? [dbu $::site_width] : 1}]
    foreach rule [dict keys $rules] {
        set pitch [lindex $rule 2]
        set a $period
        set b $pitch
        while {$b} { lassign [list $b [expr {$a % $b}]] a b }
        set period [expr {$period / $a * $pitch}]
    }
    set best -1
    for {set place [dbu $target]} {$place > [dbu $target] - $period} {incr place -1} {
        if {$axis eq "x" && $place % [dbu $::site_width]} continue
        set count 0
        dict for {rule pins} $rules {
            lassign $rule layer origin pitch local
            if {($place + $local - $origin) % $pitch == 0} { incr count $pins }
        }
        if {$count > $best} {
            set best $count
            set found $place
        }
    }
    set total [tcl::mathop::+ {*}[dict values $rules]]
    if {$best < $total} {
        utl::warn FLW 1 [format "%d of %d %s pins of %s (mirrored %d) stay off the top's tracks" \
            [expr {$total - $best}] $total $axis [$master getName] $mirrored]
    }
    um $found
}

# Horizontal arm
# West to east: the hub, then each slice with its channel to the east, then the corner
# square and the outer channel. The arm is one slice tall plus the port-buffer margin
# along its north edge, which is the router's edge. The near slices stand in
# orientation N on the south edge, link pins up against the router.
set x [aligned $slice_master x 0 $hub_width]
set hub_right $x
for {set index 0} {$index < $near_slices} {incr index} {
    dict set places $index [list $x 0.0 R0]
    set x [aligned $slice_master x 0 [expr {$x + $slice_width + $channel_width}]]
}
set corner_left $x
set die_right [snap [expr {$corner_left + $slice_width + $outer_width}] $site_width]
set arm_top [expr {ceil(($slice_height + $margin_height) / $row_height - 1e-6) * $row_height}]

# Vertical arm
# Above the corner square each slice sits on a channel of its own, which holds its
# link fan-out and its bus stop. The far slices are mirrored (FS), so their link pins
# face that channel and their corridors lie just above it. They are mirrored, never
# rotated.
set y $arm_top
for {set index $near_slices} {$index < [llength $slices]} {incr index} {
    dict set channel_bottoms $index $y
    set y [aligned $slice_master y 1 [expr {$y + $channel_width}]]
    dict set places $index [list $corner_left $y MX]
    set y [expr {$y + $slice_height}]
}
set die_top [expr {ceil($y / $row_height - 1e-6) * $row_height}]

# Die
# The core follows the die, but for one row kept free along the router's edge above
# the horizontal arm: a rail on the notch's edge would be cut off from the grid.
set outline [list 0 0 $die_right 0 $die_right $die_top $corner_left $die_top $corner_left $arm_top 0 $arm_top]
set core_top [expr {$arm_top - $row_height}]
set core [list 0 0 $die_right 0 $die_right $die_top $corner_left $die_top $corner_left $core_top 0 $core_top]
utl::report [format "Floorplan: slice %.3f x %.3f um, die %.3f x %.3f um, arm %.3f um tall, corner at x %.3f" \
    $slice_width $slice_height $die_right $die_top $arm_top $corner_left]
initialize_floorplan -site $site -die_area $outline -core_area $core
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Slices
foreach inst $slices {
    lassign [dict get $places [slice_index $inst]] x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Outer channel
# Beside a far slice the outer channel carries the slice's own pins up from its stop, on
# M3, M5 and M7 only. Its rows are taken out, so that no cell lands there: timing repair
# had rebuilt the stops' return logic beside the pins and left the channel short of
# vertical tracks. A row under a far slice serves nothing, so whole rows go.
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach inst [lrange $slices $near_slices end] {
        set slice [$inst getBBox]
        if {[$box yMin] >= [$slice yMin] && [$box yMax] <= [$slice yMax] && [$box xMax] > [$slice xMax]} {
            odb::dbRow_destroy $row
            incr removed
            break
        }
    }
}
utl::report "Floorplan: $removed rows beside the far slices taken out"

# Taps
# Rows in the horizontal arm's channels are shorter than the tap distance, so every
# row segment gets at least its end caps.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/eru_top/pins.tcl

save_stage 1_floorplan
