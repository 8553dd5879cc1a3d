# eru_slice views for the top: the abstract (VIEW_LEF) or one corner's Liberty (VIEW_CORNER)

source flow/eru_slice/setup.tcl

# Abstract
# The corridor's M4 and M6 blockages keep the slice's router off the trunk tracks. They
# are dropped in this session only, so that the abstract leaves the corridor open to the
# top. The supply pins are the M6 straps.
if {[info exists ::env(VIEW_LEF)]} {
    read_db [file dirname $stage_dir]/6_final/6_final.odb
    set block [ord::get_db_block]
    set corridor_bottom [expr {[[$block getDieArea] yMax] - [dbu $corridor_height]}]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] in {M4 M6} && [$box yMin] >= $corridor_bottom} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    write_abstract_lef $::env(VIEW_LEF)
} else {
    # Timing model
    # One corner a session, so that no view takes another corner's clock to output.
    set corner $::env(VIEW_CORNER)
    read_stage 6_final [list $corner]
    set func_sdc $::env(VIEW_SDC)
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    read_spef [file dirname $stage_dir]/6_final/6_final.spef
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    write_timing_model -library_name eru_slice_$corner -cell_name eru_slice $stage_dir/eru_slice_$corner.lib
}
