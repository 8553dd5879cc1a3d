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
# Their M4 and M6 wires run west along the channel to the router's edge. The channel's
# pair runs the whole channel, so that the port buffers at its west end are fed from
# above, but its stacks over the link pins' stretch are cut down after pdngen (below).
set link_stretches {}
foreach inst $far {
    set high {}
    foreach pin [$inst getITerms] {
        if {![regexp {^(nreq|nrsp)_} [[$pin getMTerm] getName]]} continue
        lappend high [[$pin getBBox] xMax]
    }
    set box [$inst getBBox]
    lappend link_stretches [list [$box xMin] [expr {[$box yMin] - [dbu $channel_width]}] \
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

# Stacks over the link stretches
# pdngen gives a stack as many rows of cuts as its M8 strap holds, 14 under the far
# channels' pair, and such a stack blocks 34 of a channel's 207 M4 tracks and 25 of its
# 155 M6 tracks. Over the link stretches each stack keeps four rows about its centre,
# the footprint that the repair stage leaves every stack after the route, and the M4
# and M5 fills between its pads shrink with it.
set link_stack_rows 4

proc via_with_rows {via rows} {
    set block [ord::get_db_block]
    set name [regsub {_[0-9]+_1_114} [$via getName] "_${rows}_1_114"]
    set fewer [$block findVia $name]
    if {$fewer ne "NULL"} { return $fewer }
    set fewer [odb::dbVia_create $block $name]
    if {[$via getViaGenerateRule] ne "NULL"} {
        set params [$via getViaParams]
        $params setNumCutRows $rows
        $fewer setViaGenerateRule [$via getViaGenerateRule]
        $fewer setViaParams $params
        return $fewer
    }
    set cuts [lmap box [$via getBoxes] { expr {[[$box getTechLayer] getType] eq "CUT" ? $box : [continue]} }]
    set centers [lsort -integer -unique [lmap box $cuts { expr {([$box yMin] + [$box yMax]) / 2} }]]
    set pitch [expr {[lindex $centers 1] - [lindex $centers 0]}]
    set shrink [expr {([llength $centers] - $rows) * $pitch / 2}]
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} continue
        odb::dbBox_create $fewer [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $shrink}] \
            [$box xMax] [expr {[$box yMax] - $shrink}]
    }
    set cut [lindex $cuts 0]
    set half [expr {([$cut yMax] - [$cut yMin]) / 2}]
    for {set row 0} {$row < $rows} {incr row} {
        set center [expr {int(($row - ($rows - 1) / 2.0) * $pitch)}]
        foreach column [lsort -unique [lmap box $cuts { list [$box xMin] [$box xMax] }]] {
            odb::dbBox_create $fewer [$cut getTechLayer] [lindex $column 0] [expr {$center - $half}] \
                [lindex $column 1] [expr {$center + $half}]
        }
    }
    return $fewer
}

proc in_link_stretch {x y} {
    foreach stretch $::link_stretches {
        lassign $stretch x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 1 }
    }
    return 0
}

set cut_down 0
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        set shrink [dict create]
        foreach box [$wire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
            set via [$box getBlockVia]
            if {![regexp {^(VIA34|VIA45|via6_7_90|via7_8_90)_.*?([0-9]+)_1_114} [$via getName] -> kind rows]} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$rows <= $link_stack_rows || ![in_link_stretch $x $y]} continue
            set fewer [via_with_rows $via $link_stack_rows]
            if {$kind eq "VIA34"} {
                dict set shrink "$x $y" [expr {([[$via getBBox] dy] - [[$fewer getBBox] dy]) / 2}]
                incr cut_down
            }
            odb::dbSBox_create $wire $fewer $x $y [$box getWireShapeType]
            odb::dbSBox_destroy $box
        }
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "DRCFILL"} continue
            set center "[expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
            if {![dict exists $shrink $center]} continue
            set trim [dict get $shrink $center]
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $trim}] \
                [$box xMax] [expr {[$box yMax] - $trim}] DRCFILL
            odb::dbSBox_destroy $box
        }
    }
}
utl::report "Stacks over the link stretches cut to $link_stack_rows rows: $cut_down"

# Supply pads and strap ends at the kit's gaps for line ends (flow/lib/asap7.tcl)
clear_supply_pads M2
clear_supply_pads M3
guard_supply_ends M3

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
