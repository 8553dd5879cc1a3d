# eru_top power grid: rails, M3 straps where the top has rows, M8 and M9 mesh, slice pins

source flow/eru_top/setup.tcl

read_stage 1_floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set slices [slices_in_order]
set near [lrange $slices 0 [expr {$near_slices - 1}]]
set far [lrange $slices $near_slices end]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 pairs
# The top's rows reach M8 through the M3 straps, and each via stack between them
# blocks M4 to M7 on the pair's width. No pair may lie in the trunk's band in the
# horizontal arm, so that the corridors keep every track: there the pairs run below
# the band and one narrower pair runs in the port-buffer margin. In the vertical arm
# one pair runs along the middle of each channel. The grid leaves M8 off the slices.
proc evenly {low high step} {
    set count [expr {max(1, int(ceil(($high - $low) / $step)))}]
    set centers {}
    for {set i 0} {$i < $count} {incr i} {
        lappend centers [expr {$low + ($i + 0.5) * ($high - $low) / $count}]
    }
    return $centers
}

set slice_top [um [[[lindex $near 0] getBBox] yMax]]
set band_bottom [expr {$slice_top - $corridor_height}]
set arm_top [arm_top]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set core_top [expr {$arm_top - $row_height}]
set pairs {}
foreach center [evenly 0 $band_bottom $m8_step] {
    lappend pairs [list $center $mesh_width $mesh_spacing]
}
# The grid keeps its straps about a strap spacing inside the core's edge, so the margin
# pair sits in the middle of what is left above the slices.
lappend pairs [list [expr {($slice_top + $core_top - $mesh_spacing) / 2}] $margin_width $margin_spacing]
set channel_bottom $arm_top
foreach inst $far {
    lappend pairs [list [expr {($channel_bottom + [um [[$inst getBBox] yMin]]) / 2}] $mesh_width $mesh_spacing]
    set channel_bottom [um [[$inst getBBox] yMax]]
}

# Link wires above the near slices
# Their M3 and M5 wires run straight up through the margin to the router's edge, so
# the margin's M3 straps keep off that stretch. The blockages hold only while the
# grid is built.
set keep_off {}
foreach inst $near {
    set low {}
    set high {}
    foreach pin [$inst getITerms] {
        if {![regexp {^(nreq|nrsp)_} [[$pin getMTerm] getName]]} continue
        lappend low [[$pin getBBox] xMin]
        lappend high [[$pin getBBox] xMax]
    }
    lappend keep_off [odb::dbObstruction_create $block [$tech findLayer $local_layer] \
        [expr {[tcl::mathfunc::min {*}$low] - [dbu $local_pitch]}] [[$inst getBBox] yMax] \
        [expr {[tcl::mathfunc::max {*}$high] + [dbu $local_pitch]}] [dbu $core_top]]
}

# Link wires below the far slices
# Their M4 and M6 wires run west along the channel to the router's edge, and the stacks
# of the channel's M8 pair would block those layers on the pair's width. The pair
# therefore stops short of the link pins' stretch, whose rails are fed from the M3 straps
# east of it.
foreach inst $far {
    set high {}
    foreach pin [$inst getITerms] {
        if {![regexp {^(nreq|nrsp)_} [[$pin getMTerm] getName]]} continue
        lappend high [[$pin getBBox] xMax]
    }
    set box [$inst getBBox]
    lappend keep_off [odb::dbObstruction_create $block [$tech findLayer M8] \
        [$box xMin] [expr {[$box yMin] - [dbu $channel_width]}] \
        [expr {[tcl::mathfunc::max {*}$high] + [dbu $local_pitch]}] [$box yMin]]
}

# Core grid
# M9 straps are the supply pins of the top.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer $local_layer -width $local_width -spacing [expr {$local_pitch / 2 - $local_width}] \
    -pitch $local_pitch -offset [expr {$local_pitch / 4}]
set die_height [um [[$block getDieArea] yMax]]
foreach pair $pairs {
    lassign $pair center width spacing
    add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $die_height \
        -offset [expr {$center - $width - $spacing / 2}] -number_of_straps 2
}
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$m9_pitch / 2 - $mesh_width}] \
    -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $local_layer]
add_pdn_connect -grid core -layers [list $local_layer M8] -cut_pitch $stack_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $stack_cut_pitch

# Slices
# Their supply pins are M6 straps outside the corridor, which the M9 straps cross.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $macro_master -halo 0
add_pdn_connect -grid slices -layers {M6 M9} -cut_pitch $stack_cut_pitch

pdngen
foreach obstruction $keep_off {
    odb::dbObstruction_destroy $obstruction
}
check_power_grid -net VDD
check_power_grid -net VSS

# Slice keep-outs
# The top's router keeps off the slices' own layers: M1 to M6 over a slice's body, and
# all but M4 and M6 over its corridor. The abstract alone does not say so, since it
# blocks only the shapes that the slice has drawn. The keep-outs come after the grid,
# whose vias land on the slices' M6 straps, and stop short of the slice's edge, where
# its pins are. M7 stays open over every slice.
foreach inst $slices {
    set box [$inst getBBox]
    set inset [dbu $pin_depth]
    set corridor [dbu $corridor_height]
    set left [expr {[$box xMin] + $inset}]
    set right [expr {[$box xMax] - $inset}]
    if {[$inst getOrient] eq "MX"} {
        set split [expr {[$box yMin] + $corridor}]
        set body [list $left $split $right [expr {[$box yMax] - $inset}]]
        set lane [list $left [expr {[$box yMin] + $inset}] $right $split]
    } else {
        set split [expr {[$box yMax] - $corridor}]
        set body [list $left [expr {[$box yMin] + $inset}] $right $split]
        set lane [list $left $split $right [expr {[$box yMax] - $inset}]]
    }
    foreach layer $slice_layers {
        odb::dbObstruction_create $block [$tech findLayer $layer] {*}$body
        if {$layer ni $trunk_layers} {
            odb::dbObstruction_create $block [$tech findLayer $layer] {*}$lane
        }
    }
}

save_stage 2_pdn
