# openroad script: static IR drop of a top DEF, for comparing grids before sign-off

source flow/lib/asap7.tcl

set def_file $::env(IR_DEF)
set out_dir $::env(IR_DIR)
set supply 0.7
set activity [expr {[info exists ::env(IR_ACTIVITY)] ? $::env(IR_ACTIVITY) : 0.02}]
set nets [expr {[info exists ::env(IR_NETS)] ? $::env(IR_NETS) : {VDD VSS}}]
file mkdir $out_dir

foreach path [list $def_file $::env(SLICE_LEF) $::env(SLICE_LIB)] {
    if {![file readable $path]} {
        error "ir_drop: cannot read $path"
    }
}

# Views at TT, as sign-off's power check
set thresholds {L SL R}
read_lef $tech_lef
foreach file [asap7_cell_lefs $thresholds] {
    read_lef $file
}
read_lef $::env(SLICE_LEF)
foreach file [asap7_liberty TT $thresholds] {
    read_liberty $file
}
read_liberty $::env(SLICE_LIB)
read_def $def_file
read_sdc constraints/eru_top.func.sdc

# Wire and via resistance
# The platform gives none for M8 and M9, so they take the extraction rules' values, as
# the top's route stage does.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Power per instance
# Every input toggles at IR_ACTIVITY a cycle and the logic propagates it. The slices
# are left out: their current enters at their own M6 straps under the M9 mesh and is
# checked with the slice.
set_power_activity -input -activity $activity
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power 0
    }
}
report_power > $out_dir/power.rpt

# Drop of each rail, from sources on the M9 supply pins
foreach net $nets {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0}]
    analyze_power_grid -net $net -voltage_file $out_dir/$net.voltage.csv
}
