# Extraction of a routed DEF in OpenROAD, the extractor that sign-off's parasitics come from
#
# The layout tool's own extraction of the same routed top read setup at SS 54 ps better
# than sign-off's on run 35d (-128.7 against -182.5 ps), and the clock at FF up to 28 ps
# earlier, which hid a hold miss of 0.5 ps. The repair stage therefore times its last
# steps on this extraction instead: the platform's rules file, with the via resistances
# of the platform's wire settings, which the rules file leaves out, set on the cut layers.
#
# Environment: FLOW_HOME, EXTRACT_DEF (input), EXTRACT_SPEF (output), EXTRACT_LEFS (the
# macros' abstracts, space-separated), EXTRACT_THRESHOLDS (cell flavours, default L SL R).

source flow/lib/asap7.tcl

read_lef $tech_lef
set thresholds [expr {[info exists ::env(EXTRACT_THRESHOLDS)] ? $::env(EXTRACT_THRESHOLDS) : {L SL R}}]
foreach file [asap7_cell_lefs $thresholds] {
    read_lef $file
}
foreach file $::env(EXTRACT_LEFS) {
    read_lef $file
}
read_def $::env(EXTRACT_DEF)

# Via resistances, in kohm a cut in the platform's settings
set in [open $platform_dir/setRC.tcl]
set cuts 0
foreach line [split [read $in] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
        incr cuts
    }
}
close $in
if {$cuts == 0} {
    error "extract: no via resistance found in $platform_dir/setRC.tcl"
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: $cuts cut layers, [file size $::env(EXTRACT_SPEF)] bytes to $::env(EXTRACT_SPEF)"
