# Synthesis by gatesyn, with SYNTH_* from the Makefile

source flow/lib/asap7.tcl

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Libraries
# LVT comes first, so flops and time units (ps, fF) are its own. SLVT is priced by its
# leakage, so it lands on late paths only. The macro is last: its Liberty is in ns.
foreach file [asap7_liberty SS {L SL R}] {
    read_liberty $file
}
read_liberty $macro_liberty

# Hardened blocks (the top reads the slice's slow view)
if {[info exists ::env(SYNTH_LIBERTY)]} {
    foreach file $::env(SYNTH_LIBERTY) {
        read_liberty $file
    }
}
read_lef $tech_lef
read_lef [asap7_cell_lefs {L SL R}]
read_lef $macro_lef

# Cells
# Every storage cell must have a scan twin for the swap after the floorplan, and DFFHQx4
# and the latches have none. Scan flops come in only by that swap. The asynchronous
# DFFASRHQNx1 has no twin either, but only the top's reset stages need it, and those
# stay out of the chains. The small xp cells stay out as in the platform, to ease pin
# access.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DHLx* DLLx*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Sources
# Modules named in SYNTH_KEEP keep their borders. At the top these are the bus stops, so
# that each return lane runs through the stops in turn instead of as a star to the hub.
set kept {}
if {[info exists ::env(SYNTH_KEEP)]} {
    set kept $::env(SYNTH_KEEP)
}
set_keep_hierarchy -all -across {*}$kept
read_rtl -top $top -include $::env(SYNTH_INCLUDE) {*}$::env(SYNTH_FILES)

# Registers
# Keep every register of the RTL under its own name and polarity, so sign-off's RTL
# check and eqcheck can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# Clock gating
set_clock_gating -cells ICGx1_ASAP7_75t_L

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

# Results
write_netlist -flat -paths $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_cell_usage -flat > $out/cells_flat.rpt
report_checks -path_count 20 -digits 1 > $out/paths.rpt
report_results
