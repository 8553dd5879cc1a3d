# eru_top layout settings, by stage, and the views that every stage reads

source flow/lib/asap7.tcl
source flow/lib/layout.tcl
source flow/lib/scan.tcl
source flow/eru_top/scan.tcl
source $::env(LAYOUT_HOOKS)

set design eru_top
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
set_thread_count $::env(LAYOUT_THREADS)

# Views
# The slice comes in as its abstract, written from its placed database. The shared
# procs read the macro view from macro_lef and macro_liberty.
set thresholds {L SL R}
set macro_master eru_slice
set macro_lef $::env(SLICE_LEF)
set macro_liberty $::env(SLICE_LIB)
set func_sdc constraints/eru_top.func.sdc

# Cells barred from layout, as in synthesis
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQNx1_* DHLx* DLLx* ICGx*DC_*}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set port_buffer BUFx2_ASAP7_75t_L

# The slices, found by their master and ordered by the index in their names
proc slice_index {inst} {
    if {![regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        error "no slice index in [$inst getName]"
    }
    return $index
}

proc slices_in_order {} {
    set found [lmap inst [macro_instances] {
        expr {[[$inst getMaster] getName] eq $::macro_master ? $inst : [continue]}
    }]
    lsort -command {apply {{a b} { expr {[slice_index $a] - [slice_index $b]} }}} $found
}

# Height of the router's edge above the horizontal arm: one row over the highest row
# that starts at the west edge
proc arm_top {} {
    set top 0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box xMin] == 0} { set top [expr {max($top, [$box yMax] + [[$row getSite] getHeight])}] }
    }
    um $top
}

# Channel bands that the trunk crosses, as {x1 y1 x2 y2} in microns: in the horizontal
# arm the corridor's height of each channel east of a near slice, in the vertical arm
# each channel below a far slice
proc channel_bands {} {
    set slices [slices_in_order]
    set near [lrange $slices 0 [expr {$::near_slices - 1}]]
    set far [lrange $slices $::near_slices end]
    set bands {}
    set top [um [[[lindex $near 0] getBBox] yMax]]
    set bottom [expr {$top - $::corridor_height}]
    foreach left $near right [concat [lrange $near 1 end] [list [lindex $far 0]]] {
        lappend bands [list [um [[$left getBBox] xMax]] $bottom [um [[$right getBBox] xMin]] $top]
    }
    set right [um [[[ord::get_db_block] getDieArea] xMax]]
    set below [arm_top]
    foreach inst $far {
        set box [$inst getBBox]
        lappend bands [list [um [$box xMin]] $below $right [um [$box yMin]]]
        set below [um [$box yMax]]
    }
    return $bands
}

# Floorplan
# Only the hub, the channels and the margins are set here. The arms follow from the
# slice's size. The corridor is the slice's own, at the top of the slice in N.
set near_slices 4
set hub_width 60.0
set channel_width 10.0
set margin_height 5.0
set outer_width 10.0
set corridor_height 40.0
set tap_distance 25.0
set macro_halo 0.27

# Pins
# West and notch edges take horizontal layers, the north edge a vertical one. A far
# slice's link ports take every track beside its channel, since the corridor above the
# channel has no vertical layer below M7 to bring an M4 wire down.
set west_layers {M4 M6}
set notch_layers {M4 M6}
set north_layer M5
set pin_pitch_tracks 2
set notch_pitch_tracks 1
set notch_margin 0.1
set pin_depth 0.5
# The router counts the notch as an obstruction on every layer, so a pin drawn up to the
# notch's edge breaks its own end-of-line rules there (4,026 violations on run 17). Pins
# on those edges stop this far inside the L, over M6's end-of-line keep-out of 0.05 um.
set notch_inset 0.072
set clock_pin_offset 20.0

# Scan
# Chains 0 to 47 run through the slices of each arm, and the top's own flops take the
# last four.
set slice_scan_chains 24
set top_scan_first 48
set top_scan_chains 4
set scan_chain_limit 2000
set scan_band 10.0

# Power grid
# The cut pitch keeps the stacked vias apart as the V6 and V8 spacing rules ask.
set rail_pitch 0.54
set local_layer M3
set local_width 0.090
set local_pitch 4.32
set mesh_width 1.6
set mesh_spacing 1.0
set margin_width 0.9
set margin_spacing 0.5
set m8_step 16.0
set m9_pitch 21.6
set stack_cut_pitch 0.114

# Routing
# The slices use M1 to M6, and the trunk crosses the near slices' corridors on M4 and M6.
set signal_layers M2-M7
set clock_layers M4-M7
set slice_layers {M1 M2 M3 M4 M5 M6}
set trunk_layers {M4 M6}

# Placement
set place_density 0.60
set band_density 70
set repeater_reach 220.0
set estimate_layers {M4 M5 M6 M7}
set glue_fanout 24
set glue_depth 3

# Trunk repeaters
# The stations are channel bands by index along each arm: in the horizontal arm every
# band, 110 um apart, and every channel of the vertical arm, 170 um apart, where the
# repeaters also decide which M7 tracks over the slices the bits take. With every other
# band (220 um apart, while the stops still filled their bands) a stretch on M4 took
# 200 to 230 ps on run 21, whose lanes missed setup by up to 129 ps. Each
# station spreads its repeaters over its band, in columns of the repeater's pitch. In the
# vertical arm the repeaters keep 8 um off the channel's west end, which takes the link
# buffers.
set repeater_cell BUFx12f_ASAP7_75t_L
set repeater_pitch 1.2
set near_stations_at {{0 1 2 3}}
set far_stations_at {0 1 2 3}
set far_station_offset 8.0
set channel_margin 1.0
set trunk_data_layer M4-M5
# The near arm's single-stop lines, the lane selects above all, take M6 and its
# neighbour: about 0.6 of M4's resistance per um, for the 36 bits that each feed a
# stop's whole tap (run 23: the select into stop 3 missed by 35 ps more than its
# lane data on the global routes).
set trunk_other_layer M6-M7
set trunk_return_layer M6-M7
set trunk_vertical_layer M6-M7
set area_per_period 10
# A stop's select fanout: one driver for each buffer with more loads than this
set select_fanout 32
set select_driver_cell BUFx24_ASAP7_75t_L
set close_reachable 1

# Link buffers of the far slices, in columns at the channel's west end
set link_buffer_offset 1.0
set link_buffer_columns 8
set link_buffer_step 0.6

# Reports list the registers within a tenth of the core cycle of failing (ps).
set report_slack 69

# Setup margin of the repairs on placement estimates (ps)
# Placement estimates see the trunk as fast: run 23 met setup by 4.1 ps at placement and
# missed by 89.0 ps on the flow's extraction of the same paths, and the late paths of
# its global routes started at x1 registers and x1 inverters with 100 ps slews and
# went through AO21x1 insert gates that drove 16 fF. The repairs on placement
# estimates aim this far beyond zero, so that they size such cells while they can
# still move.
set estimate_setup_margin 60

# Corners
# From the tree on, every stage times SS and FF in one session, each with the slice's
# own view of that corner.
set slice_fast_liberty $::env(SLICE_FAST_LIB)

proc read_top_stage {name} {
    read_db [file dirname $::stage_dir]/$name/$name.odb
    set ::corner_names {ss ff}
    define_corners ss ff
    foreach corner {SS FF} view [list $::macro_liberty $::slice_fast_liberty] {
        foreach file [asap7_liberty $corner $::thresholds] {
            read_liberty -corner [string tolower $corner] $file
        }
        read_liberty -corner [string tolower $corner] $view
    }
}

# Constraints with the tree built and the wire models that every later stage uses
proc read_built_constraints {} {
    set ::clock_tree_built 1
    read_constraints
    estimate_signal_layers $::estimate_layers
    set_wire_rc -clock -layer $::clock_wire_layer
    set_propagated_clock [all_clocks]
}

# The port budgets' helper probes every register for a CLK pin whenever it measures the
# mean, with -quiet: the slices, whose clock pin is named clk, and the hub's
# asynchronously cleared port flops, whose pin is not found that way. Those probes are
# no constraints, so they are left out of the unmatched queries before a stage writes
# its checks. The SDC asks for no clock pins, so its own queries still count.
proc drop_clock_probes {} {
    set ::sdc_unmatched [lsearch -all -inline -not -glob $::sdc_unmatched {get_pins -quiet */CLK*}]
}

# Clock tree
# Clock wires are estimated on M5 rather than by the platform's 51 ohm/um. Without a
# skew bound the tree builder spends skew on timing.
set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_max_skew 30
set clock_sink_slew 60
set slice_clock_pin clk
set slice_clock_masters {BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Hold is repaired at FF to the SDC's 8 ps uncertainty and 5 ps more.
set hold_margin 5

# Global route
# Signals use M2 to M7, as placement set them, and M8 and M9 carry the grid alone.
set route_adjustment 0.25
set trunk_route_adjustment 0.05
# No pin of the top or of a slice is on M7, so it takes only through wires and their vias
# down. At 0.25 the far slices' trunk found 976 of M7's 1,562 tracks over a slice and
# overflowed there. The detailed router sees the grid's stacks itself.
set top_route_adjustment 0.10
# Rounds spent on overflow before the stage reports and goes on
set route_iterations 5

# Detailed route and extraction
set route_setup_reach 30
set filler_cells {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL FILLER*_ASAP7_75t_R}
set extraction_rules $platform_dir/rcx_patterns.rules
