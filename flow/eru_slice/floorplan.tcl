# eru_slice floorplan: die, corridor, macros, taps and pins

source flow/eru_slice/setup.tcl

read_physical_views
read_timing_views
read_verilog $::env(NETLIST)
link_design $design
read_constraints

# Scan flops
# Swapped before the core is sized, so that their larger area is counted.
swap_scan_flops scan_en

# Core size
# The core is the area outside the corridor. Its width is fixed, and its height is the
# least whole number of rows that holds cells, taps and macros at the target utilization.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
foreach lib [[ord::get_db] getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL"} break
}
set site_width [um [$site_master getWidth]]
set row_height [um [$site_master getHeight]]
set core_left [expr {ceil($core_margin / $site_width) * $site_width}]
set core_width [expr {floor(($die_width - 2 * $core_left) / $site_width) * $site_width}]
set tap_width [um [[[ord::get_db] findMaster $tap_cell] getWidth]]
set tap_area_per_row [expr {(2 + ceil($core_width / $tap_distance)) * $tap_width * $row_height}]
set rows [expr {int(ceil(($cell_area + $macro_area) / ($utilization * $core_width * $row_height - $tap_area_per_row)))}]

# An even row count puts VSS rails on both core edges, as the M1 and M2 rail pitch of
# two rows expects.
set rows [expr {$rows + $rows % 2}]
set core_bottom $core_margin
set core_top [expr {$core_bottom + $rows * $row_height}]
set corridor_bottom [expr {$core_top + $core_margin}]
set die_height [expr {$corridor_bottom + $corridor_height}]
utl::report [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%d rows), die %.2f x %.2f um" \
    $cell_area $macro_area $core_width [expr {$rows * $row_height}] $rows $die_width $die_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom [expr {$core_left + $core_width}] $core_top]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Corridor
# The top's trunk runs east to west through it on M4 and M6. It holds no cells, and the
# slice keeps off M4 and M6 there; its own M3 and M5 wires may cross it.
# The core keeps its margin below it, where the rail vias of the top row land on M4.
create_blockage -region [list 0 $corridor_bottom $die_width $die_height]
foreach layer {M4 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        0 [dbu $corridor_bottom] [dbu $die_width] [dbu $die_height]
}

# M2 is blocked there too, so that the link wires cross the corridor straight on M3
# and M5. A jog on M2 would need a via stack from M5 with an M4 pad, which the M4
# blockage forbids; the router left such jogs as shorts at the north pins.
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M2] \
    0 [dbu $corridor_bottom] [dbu $die_width] [dbu $die_height]

# Macros
# The four banks are alike, so bank order only fixes the places. Two columns stand at the
# south-west corner with their pins facing each other across a channel: there the write
# data of fills and stores and the read data of every bank meet. North of them the link
# logic takes the link pins, and the east half keeps the command and return pins free.
proc bank_number {inst} {
    set numbers [regexp -all -inline {\d+} [$inst getName]]
    if {![llength $numbers]} { return 0 }
    lindex $numbers end
}
set banks [lsort -command {apply {{a b} { expr {[bank_number $a] - [bank_number $b]} }}} [macro_instances]]
if {[llength $banks] != 4} {
    error "floorplan: four $macro_master macros expected, [llength $banks] found"
}
set macro [[lindex $banks 0] getMaster]
set macro_width [um [$macro getWidth]]
set macro_height [um [$macro getHeight]]

# The register file's pins are M4 stubs at its edge, and M4 takes wires on its tracks
# alone. Each bank's origin is put on the M4 track grid, so that every pin lies on a
# track and the router enters it straight along M4 from the channel.
set track_y [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set track_origin [lindex $track_y 0]
set track_step [expr {[lindex $track_y 1] - $track_origin}]
set pin_box [[lindex [[$macro findMTerm [lindex [lmap term [$macro getMTerms] {
    expr {[$term getSigType] eq "SIGNAL" ? [$term getName] : [continue]} }] 0]] getMPins] 0] getBBox]
set pin_offset [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - $track_origin}]
proc on_track {y} {
    set steps [expr {int(ceil(double([dbu $y] + $::pin_offset) / $::track_step))}]
    um [expr {$steps * $::track_step - $::pin_offset}]
}
set bank_bottom [on_track $core_bottom]
set bank_pitch [expr {[on_track [expr {$bank_bottom + $macro_height}]] - $bank_bottom}]
if {$bank_bottom + $bank_pitch + $macro_height + $macro_halo > $core_top} {
    error "floorplan: the core is too low for two stacked banks"
}
foreach inst $banks column {0 0 1 1} level {0 1 0 1} {
    set x [expr {$core_left + $column * ($macro_width + $macro_channel)}]
    set y [expr {$bank_bottom + $level * $bank_pitch}]
    set orientation [expr {$column == 0 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# Link pins face the router on the north edge, west half. The command, return, error,
# reset and scan pins sit on the east edge just below the corridor, where the bus stop
# is in both arms. The clock pin sits among them, since the top's tree reaches the
# stops there too.
set link_ports {}
set own_ports {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {$name eq "clk" || [$port getSigType] in {POWER GROUND}} continue
    if {[llength [lmap pattern $link_pins { expr {[string match $pattern $name] ? 1 : [continue]} }]]} {
        lappend link_ports $name
    } else {
        lappend own_ports $name
    }
}
set own_bottom [expr {$core_top - $own_band}]
place_pin -pin_name clk -layer $clock_layer -location [list $die_width [expr {($own_bottom + $core_top) / 2}]] \
    -force_to_die_boundary
set_io_pin_constraint -pin_names $link_ports -region top:0-[expr {$die_width / 2}]
set_io_pin_constraint -pin_names $own_ports -region right:$own_bottom-$core_top
place_pins -hor_layers $own_layers -ver_layers $link_layers

save_stage 1_floorplan
