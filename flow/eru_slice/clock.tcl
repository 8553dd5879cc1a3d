# eru_slice clock tree: register-file clocks, tree, port budgets, setup and hold repair

source flow/eru_slice/setup.tcl

read_stage 3_place $timing_corners
read_constraints
set_wire_rc -clock -layer $clock_wire_layer

# Register-file clocks
# The tree builder would put the eight macro clock pins on a tree of their own, balanced
# apart from the flops: the macros came out 140 ps late, and their inputs needed hold
# buffers. They are taken off the clock before the tree is built, and each macro gets a
# buffer of its own beside the leaf buffers of the flops around it afterwards.
set macro_clock_pins [detach_macro_clocks $clock_port]

# Tree
set instances_before [llength [[ord::get_db_block] getInsts]]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -no_inverters \
    -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew
set clock_cells [expr {[llength [[ord::get_db_block] getInsts]] - $instances_before}]
attach_macro_clocks $clock_port $macro_clock_pins $macro_clock_buffer

# Command input registers
# The command inputs arrive late (75% of the cycle) but may change right after the edge,
# so their registers can't take the hold buffers that a late leaf needs. They get leaf
# buffers of their own, first beside their leaf.
set tap_buffers [advance_input_registers $early_ports $macro_clock_buffer $early_levels]
global_connect

# Port budgets
# The SDC is read again with the tree built, so that the port delays count from the
# mean arrival at the registers.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Command input taps
# Which tap clocks these registers right depends on the shape of each new tree, so each
# of their buffers is moved by measurement to the tree net and size that leave its
# registers the most setup slack at SS once hold at FF is met, within the bound of the
# mean at both corners. Their own hold pass then adds the data delay.
set taps [place_clock_taps clk $tap_buffers ss ff $port_allowance \
    $port_register_bound $tap_reach $tap_masters]
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_port_margins clk $early_ports ss ff $port_allowance $hold_margin

set clock_file $stage_dir/clock.rpt
report_clock_tree $clock_file
utl::report "Clock tree: $clock_cells cells"
puts [exec cat $clock_file]

# Setup at SS, then hold at FF
repair_design
repair_timing -setup
set instances_before [llength [[ord::get_db_block] getInsts]]
set port_holds [pad_port_holds $early_ports $port_hold_masters $hold_margin $port_allowance 1]
utl::report "Port hold buffers: $port_holds"
repair_timing -hold -hold_margin $hold_margin
set hold_cells [expr {[llength [[ord::get_db_block] getInsts]] - $instances_before}]
utl::report "Hold repair: $hold_cells cells"

detailed_placement
estimate_parasitics -placement
check_placement

set file [open $clock_file a]
puts $file "Command input taps: buffer, tap and size before and after; setup slack at SS and hold slack at FF"
puts $file "on the first tap; SS and FF offsets from the mean before and after; setup left once hold is met (ps)"
puts $file [join $taps \n]
puts $file "clock tree cells $clock_cells"
puts $file "hold cells $hold_cells"
close $file
report_stage
write_flow_checks clock_tree_cells $clock_cells hold_cells $hold_cells
save_stage 4_cts
