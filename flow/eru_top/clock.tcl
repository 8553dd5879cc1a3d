# eru_top clock tree: both clocks, slice alignment, port budgets, setup and hold repair

source flow/eru_top/setup.tcl

read_top_stage 3_place
read_constraints
estimate_signal_layers $estimate_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# Slice insertion delay
# The tree builder reads each slice's min and max_clock_tree_path from its view and
# balances the slice's clock pin so that the flops inside land with the top's. The
# same tables are read here to report where they land.
proc slice_insertion {file slew} {
    set in [open $file]
    set text [read $in]
    close $in
    set at [string first "template_2)" $text]
    regexp -start $at {index_1\("([^"]+)"\)} $text -> index
    set index [split $index ,]
    set times {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind;" $text]
        regexp -start $at {values\("([^"]+)"\)} $text -> values
        set values [split $values ,]
        set at end
        for {set i 1} {$i < [llength $index]} {incr i} {
            if {[lindex $index $i] >= $slew} { set at $i; break }
        }
        if {$at eq "end"} {
            lappend times [lindex $values end]
            continue
        }
        set x0 [lindex $index $at-1]
        set x1 [lindex $index $at]
        set y0 [lindex $values $at-1]
        set y1 [lindex $values $at]
        lappend times [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
    expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}

set slice_views [dict create ss $macro_liberty ff $slice_fast_liberty]

# Rising-edge arrival of clk at a pin at one corner, midway between early and late
proc pin_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2.0}
}

# Early clocks at the lanes
# The corner station's lane registers launch every command of the far arm, whose paths
# into slices 6 and 7 were the worst of run 35d at sign-off (-182.5 ps). The hub's lane
# registers launch the near arm's commands, whose paths into stop 3's station missed by
# 18.0 ps, and the lanes into the corner station, which met by 42.4 ps. The paths into
# the hub's lane registers met by 129.9 ps. Each group gets its clock this much before
# the other registers, the corner's the more: a latency on their clock pins, which the
# tree builds as skew and then removes. Hold on the paths out of them is repaired with
# the rest; on run 35d the nearest were the scan paths (+7.9 ps at FF) and the corner's
# into stop 4's station (+43.8 ps).
# On run 36c (corner 90 ps asked, about 74 ps built at SS) sign-off read the corner's
# lanes into slice 7 at -124.7 ps and the hub's lanes into the corner's at -45.1 ps, so
# the corner's registers take 30 ps more, which moves the worst of both towards -95 ps
# if the rest stays as it was. The hub's lanes into stop 3's station (-37.5 ps) keep
# the hub's advance where it was.
set lane_advances {
    {u_hub.u_dispatch.lane_*$_DFF_P_} 50
    {u_corner.lane_*_out*$_DFF_P_} 120
}

# Registers on port paths
# Sign-off holds every register that a port reaches, or that reaches a port, within its
# port skew limit of the mean arrival, whatever the path, scan included. On run 36c the
# two corner lane registers that begin and end top scan chains took the early clock and
# missed it by 39 ps. The advance leaves out every register that an input other than a
# clock reaches, or that reaches an output, along timing arcs: on run 36c's placement, exactly those two.
proc port_registers {} {
    set registers [dict create]
    foreach cell [concat \
        [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
        dict set registers [get_full_name $cell] 1
    }
    return $registers
}

set port_registers [port_registers]
foreach {pattern advance} $lane_advances {
    set pins {}
    set left_out {}
    foreach cell [get_cells $pattern] {
        set name [get_full_name $cell]
        if {[dict exists $port_registers $name]} {
            lappend left_out $name
        } else {
            lappend pins [get_pins $name/CLK]
        }
    }
    set_clock_latency -$advance $pins
    utl::report "Early clock: [llength $pins] registers of $pattern $advance ps early;\
        [llength $left_out] on port paths left out: $left_out"
}

# Tree
set instances_before [llength [$block getInsts]]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -no_inverters \
    -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew -latency_as_skew
set clock_cells [expr {[llength [$block getInsts]] - $instances_before}]
global_connect

# Port budgets
# The SDC is read again with the tree built, so that the port delays count from the
# mean arrival at the registers.
read_built_constraints
estimate_parasitics -placement

# Slice clock buffers
# The tree puts each slice's flops 10 to 35 ps ahead of the top's registers, and the
# slices' link outputs then change before the mean arrival that their hold budget
# counts from. Each slice clock pin gets a buffer of its own, of the size that brings
# its flops nearest the mean at both corners.
proc slice_offsets {inst} {
    set pin [get_pins [$inst getName]/$::slice_clock_pin]
    set offsets {}
    foreach corner $::corner_names {
        set slew 20.0
        catch { set slew [get_property $pin slew_max] }
        lappend offsets [expr {[pin_arrival $pin $corner] + [slice_insertion [dict get $::slice_views $corner] $slew] \
            - [dict get $::means $corner]}]
    }
    return $offsets
}

set means [dict create]
foreach corner $corner_names {
    dict set means $corner [mean_clock_arrival clk $corner]
}
set db [ord::get_db]
set count 0
foreach inst [slices_in_order] {
    set before [slice_offsets $inst]
    set pin [$inst findITerm $slice_clock_pin]
    set location [[[[$pin getNet] getFirstOutput] getInst] getLocation]
    set buffer [insert_buffer -buffer_cell [lindex $slice_clock_masters 0] -load_pins [list [$pin getName]] \
        -location [lmap value $location { um $value }] -buffer_name slice_clock_buffer_$count -net_name slice_clock_$count]
    set buffer [$block findInst [get_full_name $buffer]]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    estimate_parasitics -placement
    set best ""
    set cost inf
    foreach master $slice_clock_masters {
        $buffer swapMaster [$db findMaster $master]
        set offsets [slice_offsets $inst]
        set worst [tcl::mathfunc::max {*}[lmap value $offsets { expr {abs($value)} }]]
        if {$worst < $cost} {
            set cost $worst
            set best $master
        }
    }
    set before_worst [tcl::mathfunc::max {*}[lmap value $before { expr {abs($value)} }]]
    if {$before_worst <= $cost} {
        set input [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        $pin disconnect
        odb::dbInst_destroy $buffer
        $pin connect $input
        odb::dbNet_destroy $output
        utl::report [format "Slice clock: %s kept on the tree (%s ps)" [$inst getName] $before]
    } else {
        $buffer swapMaster [$db findMaster $best]
        utl::report [format "Slice clock: %s behind %s, flops from %s to %s ps of the mean" \
            [$inst getName] $best [lmap value $before { format %+.1f $value }] \
            [lmap value [slice_offsets $inst] { format %+.1f $value }]]
        incr count
    }
    estimate_parasitics -placement
}
global_connect
read_built_constraints
estimate_parasitics -placement

# Alignment
# Each slice's flops sit at its clock pin's arrival plus the view's insertion delay, at
# the pin's slew. They and the top's registers on port paths are compared with the
# mean arrival that the port budgets count from.
proc alignment_report {file} {
    set out [open $file w]
    foreach corner $::corner_names {
        set mean [mean_clock_arrival clk $corner]
        puts $out [format "Corner %s: mean arrival of clk %.1f ps" $corner $mean]
        foreach inst [slices_in_order] {
            set pin [get_pins [$inst getName]/$::slice_clock_pin]
            set arrival [pin_arrival $pin $corner]
            if {[catch {get_property $pin slew_max} slew]} { set slew 20.0 }
            set insertion [slice_insertion [dict get $::slice_views $corner] $slew]
            puts $out [format "  %-24s pin %6.1f  slew %5.1f  insertion %6.1f  flops %6.1f  from mean %+6.1f" \
                [$inst getName] $arrival $slew $insertion [expr {$arrival + $insertion}] \
                [expr {$arrival + $insertion - $mean}]]
        }
        set ports [get_ports -quiet {cmd*_valid cmd*_data[*] nreq_credit[*] nrsp_valid[*] nrsp_data[*]}]
        set outputs [get_ports -quiet {cmd*_ready ret*_valid ret*_data[*] nreq_valid[*] nreq_op[*] nreq_data[*] nrsp_credit[*] link_rst_n}]
        set registers [concat [get_fanout -from $ports -endpoints_only -only_cells] \
            [get_fanin -to $outputs -startpoints_only -only_cells]]
        set low 1e9
        set high -1e9
        set count 0
        foreach cell $registers {
            set clock [get_pins -quiet [get_full_name $cell]/CLK]
            if {![llength $clock]} continue
            set time [pin_arrival $clock $corner]
            if {$time eq ""} continue
            set low [expr {min($low, $time - $mean)}]
            set high [expr {max($high, $time - $mean)}]
            incr count
        }
        puts $out [format "  port registers: %d, from %+.1f to %+.1f ps of the mean" $count $low $high]
    }
    close $out
}

set clock_file $stage_dir/clock.rpt
report_clock_tree $clock_file
alignment_report $stage_dir/alignment.rpt
utl::report "Clock tree: $clock_cells cells"
puts [exec cat $stage_dir/alignment.rpt]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Setup at SS, then hold at FF
repair_design
repair_timing -setup -setup_margin $estimate_setup_margin
set instances_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_cells [expr {[llength [$block getInsts]] - $instances_before}]
utl::report "Hold repair: $hold_cells cells"

# Scan enable at its real slews, as in placement
set scan_enable_slew_margin 20
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $scan_enable_slew_margin
set_case_analysis 0 [get_ports scan_en]

detailed_placement
estimate_parasitics -placement
check_placement

report_clock_tree $clock_file
alignment_report $stage_dir/alignment.rpt
puts [exec cat $stage_dir/alignment.rpt]
set file [open $clock_file a]
puts $file "clock tree cells $clock_cells"
puts $file "hold cells $hold_cells"
close $file
report_stage
drop_clock_probes
write_flow_checks clock_tree_cells $clock_cells slice_clock_buffers $count hold_cells $hold_cells
save_stage 4_cts
