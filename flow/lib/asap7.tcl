# ASAP7 views, shared by synthesis and layout

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Liberty files of one corner (SS, TT or FF) for the given thresholds (L, SL, R)
proc asap7_liberty {corner thresholds} {
    set folder $::platform_dir/lib/NLDM
    set files {}
    foreach vt $thresholds {
        foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                       AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            lappend files $folder/asap7sc7p5t_[format $group ${vt}VT $corner]
        }
    }
    return $files
}

proc asap7_cell_lefs {thresholds} {
    lmap vt $thresholds { string cat $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_lef $platform_dir/lef/fakeregfile_128x64.lef

# Typical only: no SS or FF view of the register file exists
set macro_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib

# Supply pads clear of the next track
# On M2 and M3 the kit's spacing depends on the length of the edges that face each
# other: an edge of 36 nm or less needs 25 nm to a longer edge (M3.S.2), where two
# longer edges need 18 nm. The router's technology LEF holds only the 18 nm there.
# pdngen draws a 90 x 34 nm M3 pad in each stack from the rails, off the track grid,
# so a wire on the track beside a pad can lie 21 nm from the pad's 34 nm side. A pad
# drawn taller, with long sides, would bring those sides 24 nm from the line ends on
# the tracks that cross it. Each side of a supply pad on the layer, a shape that
# is not a via and is at most 36 nm long along the layer's direction, that lies 18 to
# 25 nm from a minimum-width wire on the nearest track beside it is moved out to 17 nm
# from that wire, under the router's 18 nm, so that the router keeps the track clear
# past the pad. Run after pdngen and before routing, so the router sees it.
proc clear_supply_pads {layer_name} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set half [expr {[$layer getWidth] / 2}]
    set short [dbu 0.036]
    set close [dbu 0.018]
    set far [dbu 0.025]
    set grid [$block findTrackGrid $layer]
    set tracks [lsort -integer -unique [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]]
    set pads {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} { continue }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} { continue }
                set span [expr {$vertical ? [$box yMax] - [$box yMin] : [$box xMax] - [$box xMin]}]
                if {$span <= $short} { lappend pads [list $swire $box] }
            }
        }
    }
    set moved 0
    foreach pad $pads {
        lassign $pad swire box
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        lassign [expr {$vertical ? [list $x1 $x2] : [list $y1 $y2]}] low high
        # The nearest track on each side whose wire lies wholly beside the pad
        set below [lsearch -inline -integer -sorted -bisect $tracks [expr {$low - $half - 1}]]
        set above_at [lsearch -integer -sorted -bisect $tracks [expr {$high + $half}]]
        set above [lindex $tracks [expr {$above_at + 1}]]
        set new_low $low
        set new_high $high
        if {$below ne "" && $low - ($below + $half) >= $close && $low - ($below + $half) < $far} {
            set new_low [expr {$below + $half + $close - 1}]
        }
        if {$above ne "" && ($above - $half) - $high >= $close && ($above - $half) - $high < $far} {
            set new_high [expr {$above - $half - $close + 1}]
        }
        if {$new_low == $low && $new_high == $high} { continue }
        incr moved
        if {$vertical} {
            lassign [list $new_low $new_high] x1 x2
        } else {
            lassign [list $new_low $new_high] y1 y2
        }
        set type [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 $type
    }
    utl::report "Supply pads on $layer_name widened clear of the next track: $moved of [llength $pads]"
}

# Guards past the ends of supply straps
# A wide strap's end is a long edge, and a line end that faces it needs 25 nm
# (M3.S.2), where the router's technology LEF asks 18 nm of a line end. Each supply
# strap on the layer wider than 36 nm gets a routing obstruction over its last 11 nm and
# 7 nm past each end, 18 nm in all, so that the router holds a line end 18 nm from the
# obstruction and 25 nm from the strap. Supply nets may cross the obstruction. Run after
# pdngen and before routing.
proc guard_supply_ends {layer_name} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set wide [dbu 0.036]
    set inside [dbu 0.011]
    set past [dbu 0.007]
    set guards 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} { continue }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getWireShapeType] ne "STRIPE"} { continue }
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
                if {$vertical} {
                    if {$x2 - $x1 <= $wide} { continue }
                    set ends [list [list $x1 [expr {$y1 - $past}] $x2 [expr {$y1 + $inside}]] \
                                   [list $x1 [expr {$y2 - $inside}] $x2 [expr {$y2 + $past}]]]
                } else {
                    if {$y2 - $y1 <= $wide} { continue }
                    set ends [list [list [expr {$x1 - $past}] $y1 [expr {$x1 + $inside}] $y2] \
                                   [list [expr {$x2 - $inside}] $y1 [expr {$x2 + $past}] $y2]]
                }
                foreach end $ends {
                    set obstruction [odb::dbObstruction_create $block $layer {*}$end]
                    $obstruction setExceptPGNetsObstruction
                    incr guards
                }
            }
        }
    }
    utl::report "Guards past the ends of supply straps on $layer_name: $guards"
}
