# eru_top placement: port buffers, channel bands, global placement, repeaters and legal places

source flow/eru_top/setup.tcl

read_stage 2_pdn
read_constraints

# Wire estimates
# Nets in general take the average of M4 to M7. The trunk's nets are given their own
# layers further down, which the estimates follow.
estimate_signal_layers $estimate_layers

# Repair
# Cell area counts for little in the top, whose rows are a quarter full, so repair may
# spend more of it on speed. It also goes on closing the paths within reach while some
# miss, since a few long trunk paths would else stop it early.
set_repair_prices $area_per_period $close_reachable

set block [ord::get_db_block]
set slices [slices_in_order]
set near [lrange $slices 0 [expr {$near_slices - 1}]]
set far [lrange $slices $near_slices end]

# Port buffers
# The test inputs are under case analysis, which buffer_ports passes over, so they get
# their first buffer by hand and repair_design -case_ports builds the rest of the tree.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell $port_buffer -net $port -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Repair is kept off the port buffers themselves, which it had replaced on four inputs,
# so that every port meets a buffer; it may still buffer the nets behind them.
set port_buffers 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach pin [$net getITerms] {
        if {[[[$pin getInst] getMaster] getName] eq $port_buffer} {
            [$pin getInst] setDoNotTouch 1
            incr port_buffers
        }
    }
}
utl::report "Port buffers kept: $port_buffers"

# Every slice's link buffers and their two short nets are kept as they are from here
# on, and placed by hand after global placement. Left to the placer and to repair, some
# far ones went as far as the corner square, 200 um from their ports, and near ones
# stood up to 20 um beside their ports, so that the margin ran out of horizontal tracks.
proc link_buffers_of {inst} {
    set found {}
    foreach pin [$inst getITerms] {
        if {![regexp {^(nreq|nrsp)_} [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
        foreach other [[$pin getNet] getITerms] {
            set buffer [$other getInst]
            if {$buffer eq $inst} continue
            set port_net [[$buffer findITerm [expr {[$other isInputSignal] ? "Y" : "A"}]] getNet]
            set ports [$port_net getBTerms]
            if {![llength $ports]} continue
            lappend found [list $buffer [[lindex $ports 0] getBBox]]
            $buffer setDoNotTouch 1
            $port_net setDoNotTouch 1
            [$pin getNet] setDoNotTouch 1
        }
    }
    return $found
}

set link_buffers {}
set below [arm_top]
foreach inst $far {
    set rank 0
    foreach entry [lsort -command {apply {{a b} {expr {[[lindex $a 1] yMin] - [[lindex $b 1] yMin]}}}} \
            [link_buffers_of $inst]] {
        lassign $entry buffer port
        lappend link_buffers [list $buffer $below $rank]
        incr rank
    }
    set below [um [[$inst getBBox] yMax]]
}
set near_link_buffers {}
foreach inst $near {
    set rank 0
    foreach entry [lsort -command {apply {{a b} {expr {[[lindex $a 1] xMin] - [[lindex $b 1] xMin]}}}} \
            [link_buffers_of $inst]] {
        lassign $entry buffer port
        lappend near_link_buffers [list $buffer [um [$port xMin]] $rank]
        incr rank
    }
}

# Fences
# During global placement the hub, each bus stop and the corner station keep to their
# own part of the floorplan: the hub to the west end, the stops to the channels beside
# their slices' own pins, the corner station to the corner square by the trunk's turn.
# Left to timing alone, the placer spreads the hub along the whole arm and gathers the
# stops at the corner, so that a stop lies 500 um from its slice. The fences go again
# before repair, whose buffers and moves they would hold back.
proc own_pins {inst} {
    set low {}
    set high {}
    foreach pin [$inst getITerms] {
        if {![$pin isInputSignal] && ![$pin isOutputSignal]} continue
        if {[regexp {^(nreq|nrsp)_} [[$pin getMTerm] getName]]} continue
        lappend low [um [[$pin getBBox] yMin]]
        lappend high [um [[$pin getBBox] yMax]]
    }
    list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]
}

set die_right [um [[$block getDieArea] xMax]]
set core_top [expr {[arm_top] - [um [[[lindex [$block getRows] 0] getSite] getHeight]]}]
set corner_left [um [[[lindex $far 0] getBBox] xMin]]
set slice_top [um [[[lindex $near 0] getBBox] yMax]]
set band_bottom [expr {$slice_top - $corridor_height}]
set fences [dict create \
    hub [list {^u_hub\.} [list [list 0 0 [um [[[lindex $near 0] getBBox] xMin]] $core_top]]] \
    corner [list {^u_corner\.} [list [list $corner_left [expr {$band_bottom - $corridor_height}] $die_right $core_top]]]]
# A near stop's fence ends below the trunk's band, which only its cells on the lanes join
# (below). Run 18 had 1,080 to 1,190 of each stop's cells in its band, its return buffer
# among them, and most of the detailed router's violations lay in those bands.
foreach inst $near right [concat [lrange $near 1 end] [list [lindex $far 0]]] {
    set index [slice_index $inst]
    dict set fences stop$index [list [format {^g_slice\\?\[%d\\?\]\.u_stop\.} $index] [list \
        [list [um [[$inst getBBox] xMax]] [expr {[lindex [own_pins $inst] 0] - $channel_width}] \
            [um [[$right getBBox] xMin]] $band_bottom]]]
}
# A far stop keeps to the channel below its slice. Let into the outer channel beside the
# slice's pins, the stops went there, and every lane bit of the arm came down the outer
# channel to them.
set below [arm_top]
foreach inst $far {
    set index [slice_index $inst]
    set box [$inst getBBox]
    dict set fences stop$index [list [format {^g_slice\\?\[%d\\?\]\.u_stop\.} $index] [list \
        [list $corner_left $below $die_right [um [$box yMin]]]]]
    set below [um [$box yMax]]
}

# The fence of the cell that drives an input of this one
proc group_of {inst} {
    if {[dict exists $::owner $inst]} { return [dict get $::owner $inst] }
    foreach pin [$inst getITerms] {
        if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
        set driver [[$pin getNet] getFirstOutput]
        if {$driver ne "NULL" && [dict exists $::owner [$driver getInst]]} {
            return [dict get $::owner [$driver getInst]]
        }
    }
    return ""
}

# The stop that a load serves: its own fence, or else the first fence or slice that
# its output reaches within a few gates, since the stops' lane multiplexers may stand
# outside the stop's module. A slice's link pins lead to no stop: their port buffers
# belong in the margin by the ports, and counted as the stop's they had been pulled
# into its channel.
proc load_group {inst depth} {
    if {[dict exists $::owner $inst]} { return [dict get $::owner $inst] }
    if {[[$inst getMaster] isBlock]} {
        return [expr {[[$inst getMaster] getName] eq $::macro_master ? "stop[slice_index $inst]" : ""}]
    }
    if {$depth == 0} { return "" }
    foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
        foreach load [[$pin getNet] getITerms] {
            if {![$load isInputSignal]} continue
            if {[[[$load getInst] getMaster] isBlock] && [regexp {^(nreq|nrsp)_} [[$load getMTerm] getName]]} continue
            set group [load_group [$load getInst] [expr {$depth - 1}]]
            if {$group ne ""} { return $group }
        }
    }
    return ""
}

# Members by name, then the glue that synthesis moved out of the modules and the port
# buffers: an inverter or buffer behind the hub or the corner station joins it, a cell
# that feeds a stop or its slice within a few gates joins that stop, and a cell whose
# neighbours on small nets belong to one fence alone joins that fence.
set owner {}
set free {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set found ""
    dict for {name fence} $fences {
        if {[regexp [lindex $fence 0] [$inst getName]]} { set found $name; break }
    }
    if {$found eq ""} { lappend free $inst } else { dict set owner $inst $found }
}
foreach inst $free {
    if {[regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
        set group [group_of $inst]
        if {$group in {hub corner}} {
            dict set owner $inst $group
            continue
        }
    }
    set group [load_group $inst $glue_depth]
    if {[string match stop* $group]} {
        dict set owner $inst $group
        continue
    }
    set seen {}
    set others 0
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $glue_fanout} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || [[$neighbour getMaster] isBlock]} continue
            if {[dict exists $owner $neighbour]} { dict set seen [dict get $owner $neighbour] 1 } else { incr others }
        }
    }
    if {[dict size $seen] == 1 && !$others} { dict set owner $inst [dict keys $seen] }
}

dict for {name fence} $fences {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box [lindex $fence 1] {
        odb::dbBox_create $region {*}[lmap value $box { dbu $value }]
    }
    odb::dbGroup_create $region $name
}
dict for {inst name} $owner {
    [$block findGroup $name] addInst $inst
}
dict for {name fence} $fences {
    utl::report "Fence $name: [llength [[$block findGroup $name] getInsts]] cells"
}

# Trunk nets
# A net that leaves the hub for the near stops and the corner station, or leaves the
# corner station for the far stops, is a trunk bit. A lane's data bit has a tap at every
# stop of its arm, and a lane select runs to one stop. Synthesis may have put an inverter
# between the lane's register and the net. Repair would build a tree of its own for each
# stop, so these nets are held until they get their repeaters below. Each is routed on the
# layers that the bus plan gives it, and the estimates follow: in the corridors the lanes
# and other lines on M4 and the return lanes on M6, and in the vertical arm all of them
# on M7, each with the neighbouring layer for its jogs. With the lanes on M6 as well, the
# corridors' M6 had 804 bits for its 625 tracks. A return lane runs from each station to
# the next one toward the hub, and its stretches are held too during global placement.
# Left free, 2,024 of run 22's 2,329 stretches had a BUFx2 or BUFx3 put on them there,
# which the repeater added later then drove over a few microns, and a far stretch took
# 190 to 200 ps.
set order [concat hub [lmap inst $near { string cat stop [slice_index $inst] }] corner \
    [lmap inst $far { string cat stop [slice_index $inst] }]]
set corner_place [lsearch $order corner]

set trunk {}
set returns {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set source [lsearch $order [group_of [$driver getInst]]]
    if {$source < 0} continue
    set places {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set place [lsearch $order [load_group [$pin getInst] $glue_depth]]
        if {$place >= 0 && $place != $source} { dict set places $place 1 }
    }
    set places [lsort -integer [dict keys $places]]
    if {![llength $places]} continue
    set first [lindex $places 0]
    set last [lindex $places end]
    if {$source == 0 && $last <= $corner_place} {
        set arm near
        set layer [expr {[llength $places] > 1 ? $trunk_data_layer : $trunk_other_layer}]
    } elseif {$source == $corner_place && $first > $corner_place} {
        set arm far
        set layer $trunk_vertical_layer
    } elseif {$source > 0 && $places eq [list [expr {$source - 1}]]} {
        set layer [expr {$source <= $corner_place ? $trunk_return_layer : $trunk_vertical_layer}]
        keep_net_layers $layer [$net getName]
        $net setDoNotTouch 1
        lappend returns [list $net [lindex $order $source]]
        continue
    } else {
        continue
    }
    lappend trunk [list $net $arm [lindex $order $source] $layer]
    keep_net_layers $layer [$net getName]
    $net setDoNotTouch 1
}
utl::report "Trunk: [llength $trunk] nets, and [llength $returns] return stretches between stations"
set other_nets [lmap entry $trunk { expr {[lindex $entry 3] eq $trunk_other_layer && [lindex $entry 1] eq "near" ? [[lindex $entry 0] getName] : [continue]} }]
utl::report "Trunk: [llength $other_nets] near nets on $trunk_other_layer, such as [lrange $other_nets 0 3]"

# Select fanout at the stops
# A lane select reaches its stop as one bit and there fans out to the tap of every
# command bit, through a buffer that synthesis left for layout. Timing-driven global
# placement split that fanout on placement estimates, which see the trunk as fast: on
# run 23's global routes the select into stop 3 went through a BUFx3 and a BUFx2 with
# 43 loads (86 ps and a 120 ps slew), and into stop 6 through a BUFx12f and an inverter
# pair, 127 ps short of the slice's budget with 85 ps of it in the tree. Each such
# buffer with select_fanout loads or more becomes one strong driver, and its net is held
# through global placement, which then puts the driver among its taps.
set select_drivers {}
foreach entry $trunk {
    foreach pin [[lindex $entry 0] getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]] || ![string match stop* [load_group $inst $glue_depth]]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL" || [llength [$out getITerms]] <= $select_fanout || [$out isDoNotTouch]} continue
        $inst swapMaster [[ord::get_db] findMaster $select_driver_cell]
        $out setDoNotTouch 1
        lappend select_drivers $inst
    }
}
utl::report "Trunk: [llength $select_drivers] select fanouts each behind one $select_driver_cell"

# Near stops' taps and insert gates
# In the horizontal arm a stop's channel is 10 um wide, and its lanes and return lanes
# pass at the corridor's height, in the channel's band. A stop's cells on those bits go
# into the band: placed below it, by the slice's pins, the 512 lane bits and the return
# lanes had to come down into the channel and back, which it has no vertical tracks for.
set bands [channel_bands]
foreach inst $near {
    set name stop[slice_index $inst]_band
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value [lindex $bands [slice_index $inst]] { dbu $value }]
    odb::dbGroup_create $region $name
}
set banded 0
foreach entry [concat $trunk $returns] {
    foreach pin [[lindex $entry 0] getITerms] {
        set cell [$pin getInst]
        set group [$cell getGroup]
        if {$group eq "NULL" || ![regexp {^stop(\d+)$} [$group getName] -> index] || $index >= $near_slices} continue
        $group removeInst $cell
        [$block findGroup stop${index}_band] addInst $cell
        incr banded
    }
}
utl::report "Fences: $banded cells of the near stops in their bands"

# Channel bands
# Where the trunk crosses a channel, its repeaters and the stop share the rows with the
# vias of up to 870 wires, so those bands are held to a lower density. The blockages
# steer global placement only, since the taps under them would fail the placement
# check.
set blockages [lmap band [channel_bands] { create_blockage -region $band -max_density $band_density }]

# Global placement
global_placement -timing_driven -density $place_density
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
# Held return stretches block buffering on the trunk nets that share their gates.
foreach entry $returns {
    [lindex $entry 0] setDoNotTouch 0
}
foreach inst $select_drivers {
    [[$inst findITerm Y] getNet] setDoNotTouch 0
}

# The stations' and stops' cells, for lining up with their lanes below
set station_cells [dict create]
foreach group [$block getGroups] {
    if {[regexp {^stop(\d+)(_band)?$} [$group getName] -> index band]} {
        if {$index < $near_slices && $band eq ""} continue
        dict set station_cells stop$index [$group getInsts]
    } elseif {[$group getName] eq "corner"} {
        dict set station_cells corner [$group getInsts]
    }
}

foreach group [$block getGroups] {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# Scan chains
# The top's own flops are stitched by where global placement put them, and the last
# slice of each arm drives its share of the scan outputs.
set chain_file $stage_dir/scan_chains.txt
stitch_top_chains scan_in scan_out $top_scan_first $top_scan_chains $scan_chain_limit $scan_band $corner_left $chain_file
stitch_slice_chains scan_out [lindex $near end] 0 $slice_scan_chains $chain_file
stitch_slice_chains scan_out [lindex $far end] $slice_scan_chains $slice_scan_chains $chain_file

# Link buffers of the far slices
# They fill the west end of the channel below their slice, where the link pins come
# down, column by column in the order of their ports.
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
foreach entry $link_buffers {
    lassign $entry buffer channel_bottom rank
    set x [expr {$corner_left + $link_buffer_offset + ($rank % $link_buffer_columns) * $link_buffer_step}]
    set row [expr {($rank / $link_buffer_columns) % int($channel_width / $row_height)}]
    $buffer setLocation [dbu $x] [dbu [expr {$channel_bottom + ($row + 0.5) * $row_height}]]
}

# Link buffers of the near slices
# Each goes straight below its port, in the margin. The ports stand about 0.17 um apart,
# so neighbours take successive rows of the lowest few, and every link stays a vertical
# wire from the router's edge to the slice pin.
set link_buffer_rows 4
set margin_row [expr {ceil($slice_top / $row_height) * $row_height}]
foreach entry $near_link_buffers {
    lassign $entry buffer x rank
    set y [expr {$margin_row + ($rank % $link_buffer_rows) * $row_height}]
    $buffer setLocation [dbu [expr {$x - [um [[$buffer getMaster] getWidth]] / 2}]] [dbu $y]
}

# Trunk repeaters
# Every trunk bit gets a repeater beside its register, which is weak and may stand
# anywhere in the hub or the corner station, and then one at each station that has loads
# at or beyond it. The stations are the trunk's bands east of slices 1 and 3, about 220 um
# apart, and every channel of the vertical arm, 170 um apart, both near the best spacing
# of the repeater on the trunk's layers. A repeater drives the taps beyond it, so a data
# bit stays one wire with its stops hung on it. Repeaters and multi-stop nets are kept
# from repair, while the last stretch of a net that serves one stop alone is left to it,
# for the tree at that stop.
# The wire that a new repeater drives keeps to the layers of the net it was cut from
proc routed_like {buffer layer} {
    set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
    keep_net_layers $layer [[[$inst findITerm Y] getNet] getName]
    return $inst
}

proc loads_beyond {net axis edge} {
    set names {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set location [[$pin getInst] getLocation]
        set place [expr {$axis eq "x" ? [lindex $location 0] : [lindex $location 1]}]
        if {$place >= $edge} { lappend names [$pin getName] }
    }
    return $names
}

proc remote_loads {net source} {
    set names {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        # A lane register that ends a scan chain also drives a scan_out port buffer.
        if {[[$pin getInst] isDoNotTouch]} continue
        if {[load_group [$pin getInst] $::glue_depth] ne $source} { lappend names [$pin getName] }
    }
    return $names
}

# The next slot of a station. Successive repeaters go across the trunk's direction, so
# that the bits leave the station on tracks spread over its whole length: a tall band, in
# the horizontal arm, fills one column over all its rows before the next, and a wide one,
# a channel of the vertical arm, one row over all its columns. Filled from one end, the
# vertical arm's repeaters had put its trunk on the east 40 um of M7 over the slices.
proc station_slot {station} {
    lassign $station x1 y1 x2 y2
    set rows [expr {max(1, int(($y2 - $y1) / $::row_height))}]
    set columns [expr {max(1, int(($x2 - $x1) / $::repeater_pitch))}]
    set rank [dict get $::slots $station]
    dict incr ::slots $station
    if {$y2 - $y1 > $x2 - $x1} {
        set row [expr {$rank % $rows}]
        set column [expr {($rank / $rows) % $columns}]
    } else {
        # The legalizer counts rows, not microns, and the rows next to a channel's edge
        # rows lie in the next channel, 160 um away past a slice. On run 25 six lane
        # repeaters of the channel below slice 5 were pushed off its bottom row into the
        # top row below slice 4, which left their lanes a 330 um stretch. The slots keep
        # off both edge rows.
        set row [expr {1 + ($rank / $columns) % max(1, $rows - 2)}]
        set column [expr {$rank % $columns}]
    }
    list [expr {$x2 - ($column + 0.5) * $::repeater_pitch}] [expr {$y1 + ($row + 0.5) * $::row_height}]
}

set bands [channel_bands]
set near_station_sets [lmap set $near_stations_at { lmap index $set { lindex $bands $index } }]
# The far stations leave the west end of their channel to the link buffers.
set far_stations [lmap index $far_stations_at {
    lassign [lindex $bands [expr {$near_slices + $index}]] x1 y1 x2 y2
    list [expr {$x1 + $far_station_offset}] $y1 [expr {$x2 - $channel_margin}] $y2
}]
set slots {}
set slot_of {}
foreach station [concat {*}$near_station_sets $far_stations] {
    dict set slots $station 0
}

# Lane order
# A stop's tap for one command bit reads that bit of all four lanes, and its insert gate
# for one return bit feeds that bit of one return lane. The stations' slots are taken
# in bit order, four lanes to a bit, so that each bit's lanes run side by side and its
# tap can stand level with them (Stops in line with their lanes, below). A bit is found
# by the register that drives it, through an inverter or buffer, or by the register at
# the end of its return lane.
set hub_lane_bits 126
set corner_lane_bits 128
set return_lane_bits 72
set neighbour_rounds 3
set follower_cells {^(INV|BUF|DFF|SDF)}

proc lane_key {net} {
    set inst [[$net getFirstOutput] getInst]
    for {set step 0} {$step < 3} {incr step} {
        if {[regexp {lane_word\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
            return [expr {($index % $::hub_lane_bits) * 4 + $index / $::hub_lane_bits}]
        }
        if {[regexp {lane_data_out\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
            return [expr {($index % $::corner_lane_bits) * 4 + $index / $::corner_lane_bits}]
        }
        set next ""
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getFirstOutput] ne "NULL"} {
                set next [[[$pin getNet] getFirstOutput] getInst]
                break
            }
        }
        if {$next eq ""} break
        set inst $next
    }
    return 100000
}

proc return_key {net} {
    for {set step 0} {$step < 12} {incr step} {
        set next ""
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            if {[regexp {(?:ret_data|return_word_out)\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
                return [expr {($index % $::return_lane_bits) * 4 + $index / $::return_lane_bits}]
            }
            if {$next eq ""} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { set next [$out getNet] }
                }
            }
        }
        if {$next eq ""} break
        set net $next
    }
    return 100000
}

set trunk [lmap entry [lsort -integer -index end [lmap entry $trunk { linsert $entry end [lane_key [lindex $entry 0]] }]] {
    lrange $entry 0 end-1
}]
set returns [lsort -integer -index end [lmap entry $returns { linsert $entry end [return_key [lindex $entry 0]] }]]

# In the horizontal arm a bit's four lanes take one set of stations, and the next bit's
# the other, so that each band holds half the repeaters. With them all in the bands east
# of slices 1 and 3, those bands were 84% and 80% full, and most of the detailed router's
# violations in the horizontal arm lay there.
set repeaters {}
set near_rank 0
foreach entry $trunk {
    lassign $entry net arm source layer
    $net setDoNotTouch 0
    if {$arm eq "near"} {
        set stations [lindex $near_station_sets [expr {($near_rank / 4) % [llength $near_station_sets]}]]
        incr near_rank
        set axis x
    } else {
        set stations $far_stations
        set axis y
    }
    foreach station [lreverse $stations] {
        lassign $station x1 y1 x2 y2
        set loads [loads_beyond $net $axis [dbu [expr {$axis eq "x" ? $x1 : $y1}]]]
        if {![llength $loads]} continue
        set slot [station_slot $station]
        set repeater [insert_buffer -buffer_cell $repeater_cell -load_pins $loads \
            -location $slot -buffer_name trunk_repeater -net_name trunk]
        dict set slot_of [get_full_name $repeater] $slot
        lappend repeaters [routed_like $repeater $layer]
    }
    set loads [remote_loads $net $source]
    if {[llength $loads]} {
        set driver [[$net getFirstOutput] getInst]
        set root [insert_buffer -buffer_cell $repeater_cell -load_pins $loads \
            -location [lmap value [$driver getLocation] { um $value }] -buffer_name trunk_root -net_name trunk]
        lappend repeaters [routed_like $root $layer]
    }
}
# The hub's lane roots at the hub's east edge
# A hub lane leaves its register wherever global placement put it, and its first station
# takes it at the height of the lane's slot there. Over slice 0's corridor the lanes have
# only M4, M6 and M7, so on run 18 they changed heights in the band east of slice 0,
# which had the most violations of all the bands (768 of 1,430 after a second call of the
# router). Each root now stands at the hub's east edge, level with its lane's first
# station repeater, and the lanes leave the hub in the order of the stations' slots. The
# hub, with every layer, takes the climb from the registers to the roots.
set hub_right [um [[[lindex $near 0] getBBox] xMin]]
set hub_columns 4
set hub_rows [dict create]
set hub_roots 0
foreach inst $repeaters {
    if {![string match trunk_root* [$inst getName]]} continue
    if {[lindex [$inst getLocation] 0] >= [dbu $hub_right]} continue
    set first ""
    foreach pin [[[$inst findITerm Y] getNet] getITerms] {
        set load [$pin getInst]
        if {![string match trunk_repeater* [$load getName]]} continue
        if {$first eq "" || [lindex [$load getLocation] 0] < [lindex [$first getLocation] 0]} { set first $load }
    }
    if {$first eq ""} continue
    set y [lindex [$first getLocation] 1]
    dict incr hub_rows $y
    set column [expr {([dict get $hub_rows $y] - 1) % $hub_columns}]
    $inst setLocation [dbu [expr {$hub_right - $channel_margin - ($column + 1) * $repeater_pitch}]] $y
    incr hub_roots
}
utl::report "Trunk: $hub_roots hub roots at the hub's east edge"

# Return repeaters of the vertical arm
# A far stop's insert gates stand at the east end of its channel, by the slice's pins, and
# left alone every return stretch ran north and south along the outer channel and the
# east edge of M7. Each stretch gets a repeater at a slot of the stop's own station, so
# that the return lanes, too, are spread over the slices' width. The repeater and the wire
# it drives are held: with that wire left to repair, the repeaters ended up back near the
# east edge.
set return_repeaters 0
foreach entry $returns {
    lassign $entry net source key
    if {![regexp {^stop(\d+)$} $source -> index] || $index < $near_slices} continue
    set station [lindex $far_stations [expr {$index - $near_slices}]]
    $net setDoNotTouch 0
    set loads [lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? [$pin getName] : [continue]} }]
    set repeater [insert_buffer -buffer_cell $repeater_cell -load_pins $loads \
        -location [station_slot $station] -buffer_name return_repeater -net_name return]
    set repeater [routed_like $repeater $trunk_vertical_layer]
    $repeater setDoNotTouch 1
    [[$repeater findITerm Y] getNet] setDoNotTouch 1
    incr return_repeaters
}
utl::report "Returns: $return_repeaters repeaters in the vertical arm"

# Return repeaters of the horizontal arm
# A near stop's insert gate drove the 110 um stretch over the next slice's corridor
# itself, and on run 21 each such stretch took 105 to 130 ps behind an AO21. Each stretch
# now gets a repeater at the west side of the stop's band, at its bit's height.
set near_return_columns 2
foreach entry $returns {
    lassign $entry net source key
    if {![regexp {^stop(\d+)$} $source -> index] || $index >= $near_slices || $key >= 100000} continue
    lassign [lindex $bands $index] x1 y1 x2 y2
    set x [expr {$x1 + $channel_margin + ($key % $near_return_columns + 0.5) * $repeater_pitch}]
    set y [expr {$band_bottom + ($key + 0.5) * $corridor_height / (4 * $return_lane_bits)}]
    $net setDoNotTouch 0
    set loads [lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? [$pin getName] : [continue]} }]
    set repeater [insert_buffer -buffer_cell $repeater_cell -load_pins $loads \
        -location [list $x $y] -buffer_name return_repeater -net_name return]
    set repeater [routed_like $repeater $trunk_return_layer]
    $repeater setDoNotTouch 1
    [[$repeater findITerm Y] getNet] setDoNotTouch 1
    incr return_repeaters
}
utl::report "Returns: $return_repeaters repeaters in both arms"
# Stretches without a repeater, such as the corner station's short one to stop 3, go back
# to repair.
foreach entry $returns {
    set net [lindex $entry 0]
    if {[$net isDoNotTouch]} { $net setDoNotTouch 0 }
}

set kept {}
foreach inst $repeaters {
    $inst setDoNotTouch 1
    set net [[$inst findITerm Y] getNet]
    set groups {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set group [load_group [$pin getInst] $glue_depth]
        if {[$pin getInst] in $repeaters} { set group repeater }
        dict set groups $group 1
    }
    if {[dict size $groups] > 1 || [dict exists $groups repeater]} {
        $net setDoNotTouch 1
        lappend kept $net
    }
}
utl::report "Trunk: [llength $repeaters] repeaters, [llength $kept] nets kept from repair"

# Stations and stops in line with their lanes
# Global placement left a near stop's cells in a few microns of its band, and all their
# taps came down the channel's vertical tracks there. Each cell on a lane now stands
# level with the lane's slots in the horizontal arm and in line with them in the vertical
# arm, at the mean of its lanes. A return bit takes the same height in every near stop,
# and its far stretches have repeaters of their own. The corner station turns the trunk,
# so a lane's register and its repeater stand where the lane's row from the west meets
# its column to the north. The hub is left alone: lined up, its registers crowded the
# band's height and its port logic followed them. A cell
# that touches no lane, if it is a register, inverter or buffer, takes the place of its
# neighbours on small nets, over a few rounds, so that registers follow their repeaters.
# Logic is left where global placement put it: moved with its neighbours too, the far
# stops' control spread out and the returns into the corner station missed by 62 ps.
set corner_left_dbu [dbu $corner_left]
set arm_top_dbu [dbu [arm_top]]
set return_rows [expr {4 * $return_lane_bits}]
set return_place [dict create]
foreach entry $returns {
    lassign $entry net source key
    if {$key < 100000} { dict set return_place [$net getName] $key }
}

# Heights from the horizontal arm's slots and columns from the vertical arm's, of a net
proc lane_places {net} {
    set ys {}
    set xs {}
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {![regexp {^(trunk|return)_repeater} [$inst getName]]} continue
        lassign [$inst getLocation] x y
        if {$x < $::corner_left_dbu} {
            lappend ys $y
        } elseif {$y >= $::arm_top_dbu} {
            lappend xs $x
        }
    }
    if {[dict exists $::return_place [$net getName]]} {
        lappend ys [dbu [expr {$::band_bottom + ([dict get $::return_place [$net getName]] + 0.5) \
            * $::corridor_height / $::return_rows}]]
    }
    list $ys $xs
}

proc mean {values} {
    expr {round([tcl::mathop::+ {*}$values] / double([llength $values]))}
}

# The corner station's repeaters beside its registers
set roots [dict create]
foreach inst [$block getInsts] {
    if {![string match trunk_root* [$inst getName]]} continue
    if {[lindex [$inst getLocation] 0] >= $corner_left_dbu} { dict lappend roots corner $inst }
}

set aligned 0
dict for {station cells} $station_cells {
    if {[dict exists $roots $station]} { lappend cells {*}[dict get $roots $station] }
    if {$station eq "corner"} {
        set axes {y x}
    } elseif {[regexp {^stop(\d+)$} $station -> index] && $index < $near_slices} {
        set axes {y}
    } else {
        set axes {x}
    }
    set places [dict create]
    foreach cell $cells {
        set ys {}
        set xs {}
        foreach pin [$cell getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            lassign [lane_places $net] net_ys net_xs
            lappend ys {*}$net_ys
            lappend xs {*}$net_xs
        }
        foreach axis {y x} values [list $ys $xs] {
            if {$axis in $axes && [llength $values]} { dict set places $cell $axis [mean $values] }
        }
    }
    set members [dict create]
    foreach cell $cells { dict set members $cell 1 }
    for {set round 0} {$round < $neighbour_rounds} {incr round} {
        set found [dict create]
        foreach cell $cells {
            if {![regexp $follower_cells [[$cell getMaster] getName]]} continue
            foreach axis $axes {
                if {[dict exists $places $cell $axis]} continue
                set values {}
                foreach pin [$cell getITerms] {
                    set net [$pin getNet]
                    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $glue_fanout} continue
                    foreach other [$net getITerms] {
                        set neighbour [$other getInst]
                        if {[dict exists $members $neighbour] && [dict exists $places $neighbour $axis]} {
                            lappend values [dict get $places $neighbour $axis]
                        }
                    }
                }
                if {[llength $values]} { dict set found $cell $axis [mean $values] }
            }
        }
        dict for {cell moved} $found {
            dict for {axis value} $moved { dict set places $cell $axis $value }
        }
    }
    dict for {cell moved} $places {
        lassign [$cell getLocation] x y
        if {[dict exists $moved x]} { set x [dict get $moved x] }
        if {[dict exists $moved y]} { set y [dict get $moved y] }
        $cell setLocation $x $y
        incr aligned
    }
}
utl::report "Stations and stops: $aligned cells in line with their lanes"

# Repeaters and legal places
# Long nets get a repeater at least every repeater_reach. There are no rows under the
# slices, so the repeaters land in the channels, the margin and the corner square.
estimate_parasitics -placement
repair_design -case_ports -max_wire_length $repeater_reach
detailed_placement
set displaced 0
dict for {name slot} $slot_of {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign $slot x y
    lassign [$inst getLocation] place_x place_y
    if {abs([um $place_x] - $x) + abs([um $place_y] - $y) > $channel_width} { incr displaced }
}
utl::report "Trunk: $displaced station repeaters legalized more than $channel_width um from their slots"

# The stations' repeaters keep their legal places from here on. Held only from sizing
# and removal, 97 of the vertical arm's 533 lanes had one moved out of its channel by
# the setup repair and legalization below, up to 160 um, and the worst of them took
# a 330 um stretch up the outer channel.
set locked 0
foreach inst [$block getInsts] {
    if {[regexp {^(trunk|return)_repeater} [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        incr locked
    }
}
utl::report "Trunk: $locked station repeaters locked in place"

estimate_parasitics -placement
repair_timing -setup -setup_margin $estimate_setup_margin
detailed_placement

# Scan enable at its real slews
# The functional constraints hold scan_en at 0, so its drivers have no slew in the
# flow's timing, and repair left nets that sign-off read over the limit at 1,088 SE pins
# on run 25. They are repaired with the case analysis lifted for that pass alone.
set scan_enable_slew_margin 20
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin $scan_enable_slew_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement

report_stage
write_flow_checks trunk_repeaters [llength $repeaters]
save_stage 3_place
