# eru_slice layout settings, by stage

source flow/lib/asap7.tcl
source flow/lib/layout.tcl
source flow/lib/scan.tcl

set design eru_slice
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
set_thread_count $::env(LAYOUT_THREADS)

# Views
# Every threshold is loaded, so that repair can size across them.
set thresholds {L SL R}
set func_sdc constraints/eru_slice.func.sdc

# Cells barred from layout, as in synthesis
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQNx1_* DHLx* DLLx*}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set port_buffer BUFx2_ASAP7_75t_L

# Floorplan
# The width follows the bus plan; the height follows from the utilization outside the
# corridor, which holds no rows and lies above the core.
set die_width 100.0
set corridor_height 40.0
set core_margin 0.54
set utilization 0.63
set tap_distance 25.0
set macro_master fakeregfile_128x64
set macro_halo 2.0
set macro_channel 20.0

# Width of the M5 obstruction over each register file's pin strip, from its pin edge to
# the start of its M4 obstruction
set macro_pin_strip 0.1

# Pins
# A mirrored copy (FS) can put pins of only one horizontal layer on the top's tracks,
# since the M4 and M6 tracks are offset by a quarter pitch. The east-edge pins and the
# clock are all on M4, every other track.
set link_pins {nreq_* nrsp_*}
set link_layers {M3 M5}
set own_layers {M4}
set own_band 30.0
set clock_layer M4

# Routing
# M1 holds the cells' pins and rails, so signals start on M2, as in the platform.
set signal_layers M2-M6
set clock_layers M4-M6
set route_adjustment 0.25

# M6 is the one horizontal layer over the register-file columns and has no cell pins to
# reach, so it keeps nothing back: the gcells at the east column's pin edge still ran one
# track over with a tenth held back. M3 takes the port nets down the die's narrow last
# gcell column from the east pin band, where a quarter held back left one edge over.
set top_route_adjustment 0.0
set port_route_adjustment 0.20
set filler_cells {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL FILLER*_ASAP7_75t_R}
set extraction_rules $platform_dir/rcx_patterns.rules

# Placement
set place_density 0.70

# Reports list the registers within a tenth of the cycle of failing (ps).
set report_slack 69

# Clock tree
# Clock wires are estimated on M5, where the tree runs, rather than by the platform's
# average. The tree is built of strong LVT buffers only, so every branch has the same
# kind of stage. The skew bound keeps port registers within 30 ps of the mean arrival.
set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 30
set clock_sink_slew 60
set clock_port clk
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set early_ports {cmd_valid cmd_data[*]}
set early_levels 1

# The command input registers' taps are chosen within 20 ps of the mean clock arrival
# at SS and FF, 10 ps inside sign-off's bound for port registers, from tree nets whose
# driver stands within 40 um. Their buffers may be RVT, which slows down more from FF to
# SS than the tree does and so gives these registers hold at FF for less setup at SS.
set port_register_bound 20
set tap_reach 40
set tap_masters {}
foreach size {16f 12f 8 6f 4f} {
    foreach vt {L R} { lappend tap_masters BUFx${size}_ASAP7_75t_$vt }
}

# Hold is repaired at FF to the SDC's 8 ps uncertainty and 5 ps more, which flat timing
# at the top takes back.
set timing_corners {SS FF}
set hold_margin 5

# The command input registers' hold is repaired to the SDC's uncertainty and 3 ps more,
# in place of that margin, for the difference between the flow's extraction and
# sign-off's on their paths.
set port_allowance 3
set port_hold_masters {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R}

# Scan
# 24 chains a slice, concatenated over four slices along an arm, stay within 2,000 flops.
set scan_chains 24
set scan_chain_limit 500
set scan_band 5.0
