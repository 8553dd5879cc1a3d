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

# Pins
set link_pins {nreq_* nrsp_*}
set link_layers {M3 M5}
set own_layers {M4 M6}
set own_band 30.0
set clock_layer M6

# Routing
set signal_layers M2-M6
set clock_layers M4-M6

# Placement
set place_density 0.70

# Reports list the registers within a tenth of the cycle of failing (ps).
set report_slack 69

# Scan
# 24 chains a slice, concatenated over four slices along an arm, stay within 2,000 flops.
set scan_chains 24
set scan_chain_limit 500
set scan_band 5.0
