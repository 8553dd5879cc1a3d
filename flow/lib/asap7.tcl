# ASAP7 views, shared by synthesis and layout

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Liberty files of one corner (SS, TT or FF) for the given thresholds (L, SL, R)
proc asap7_liberty {corner thresholds} {
    set folder $::platform_dir/lib/NLDM
    set files {}
    foreach vt $thresholds {
        foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                       AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            lappend files $folder/asap7sc7p5t_[format $group ${vt}VT $corner]
        }
    }
    return $files
}

proc asap7_cell_lefs {thresholds} {
    lmap vt $thresholds { string cat $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_lef $platform_dir/lef/fakeregfile_128x64.lef

# Typical only: no SS or FF view of the register file exists
set macro_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
