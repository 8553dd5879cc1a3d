# eru_top placement: port buffers, channel bands, global placement, repeaters and legal places

source flow/eru_top/setup.tcl

read_stage 2_pdn
read_constraints

# Wire estimates
# The platform's average stands for the lower layers. The top's long nets are the trunk
# and its taps, which run on M4 to M7, so the estimates take those layers' values.
set_wire_rc -signal -layers $estimate_layers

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
foreach inst $near right [concat [lrange $near 1 end] [list [lindex $far 0]]] {
    set index [slice_index $inst]
    dict set fences stop$index [list [format {^g_slice\\?\[%d\\?\]\.u_stop\.} $index] [list \
        [list [um [[$inst getBBox] xMax]] [expr {[lindex [own_pins $inst] 0] - $channel_width}] \
            [um [[$right getBBox] xMin]] $slice_top]]]
}
set below [arm_top]
foreach inst $far {
    set index [slice_index $inst]
    set box [$inst getBBox]
    dict set fences stop$index [list [format {^g_slice\\?\[%d\\?\]\.u_stop\.} $index] [list \
        [list $corner_left $below $die_right [um [$box yMin]]] \
        [list [um [$box xMax]] [um [$box yMin]] $die_right [lindex [own_pins $inst] 1]]]]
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
# outside the stop's module.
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
# A net that carries a lane from the hub to the near stops and the corner station, or
# from the corner station to two far stops or more, is a trunk bit: one wire along the
# arm with a tap at each stop. Synthesis may have put an inverter between the lane's
# register and the net. Repair would build a tree of its own for each stop, so these
# nets are held until they get their repeaters below.
set far_groups [lmap inst $far { string cat stop [slice_index $inst] }]
set trunk {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set source [group_of [$driver getInst]]
    if {$source ni {hub corner}} continue
    set reached {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set name [load_group [$pin getInst] $glue_depth]
        if {$name ne "" && $name ne $source} { dict set reached $name 1 }
    }
    set reached [dict keys $reached]
    set arm ""
    if {$source eq "hub" && "corner" in $reached && [llength $reached] >= 2} {
        set arm near
    } elseif {$source eq "corner" && [llength $reached] >= 2
              && ![llength [lmap name $reached { expr {$name in $far_groups ? [continue] : $name} }]]} {
        set arm far
    }
    if {$arm ne ""} {
        lappend trunk [list $net $arm]
        $net setDoNotTouch 1
    }
}
utl::report "Trunk: [llength $trunk] nets"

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
foreach group [$block getGroups] {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# Trunk repeaters
# In the horizontal arm a trunk bit gets a repeater in every second channel, east of
# slices 1 and 3 (220 um apart), in the trunk's band. In the vertical arm it gets one
# in each channel from the second slice on. Each repeater drives the taps beyond it, so
# the bit stays one wire with its stops hung on it. Repeaters and nets are kept from
# repair.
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

set bands [channel_bands]
set near_stations {}
foreach index {3 1} {
    lappend near_stations [lindex $bands $index]
}
set far_stations [lreverse [lrange $bands [expr {$near_slices + 1}] end]]
set repeaters {}
set rank 0
foreach entry $trunk {
    lassign $entry net arm
    $net setDoNotTouch 0
    if {$arm eq "near"} {
        set stations $near_stations
        set axis x
    } else {
        set stations $far_stations
        set axis y
    }
    foreach station $stations {
        lassign $station x1 y1 x2 y2
        set edge [dbu [expr {$axis eq "x" ? $x1 : $y1}]]
        set loads [loads_beyond $net $axis $edge]
        if {![llength $loads]} continue
        set column [expr {$rank % $repeater_columns}]
        set row [expr {($rank / $repeater_columns) % $repeater_rows}]
        set location [list [expr {$x1 + ($column + 0.5) * ($x2 - $x1) / $repeater_columns}] \
            [expr {$y1 + ($row + 0.5) * ($y2 - $y1) / $repeater_rows}]]
        set repeater [insert_buffer -buffer_cell $repeater_cell -load_pins $loads -location $location \
            -buffer_name trunk_repeater -net_name trunk]
        lappend repeaters [$block findInst [get_full_name $repeater]]
    }
    incr rank
}
foreach inst $repeaters {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
}
foreach entry $trunk {
    [lindex $entry 0] setDoNotTouch 1
}
utl::report "Trunk: [llength $repeaters] repeaters"

# Repeaters and legal places
# Long nets get a repeater at least every repeater_reach. There are no rows under the
# slices, so the repeaters land in the channels, the margin and the corner square.
estimate_parasitics -placement
repair_design -case_ports -max_wire_length $repeater_reach
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

report_stage
write_flow_checks trunk_repeaters [llength $repeaters]
save_stage 3_place
