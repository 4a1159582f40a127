# ASAP7 views, shared by yosys and openroad

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# LVT carries the flops, clock gates, taps and ties. SLVT serves critical
# paths, up to 32% of the cells.
set vt_flavours {L SL}

proc kit_libraries {corner} {
    global lib_dir vt_flavours
    set files {}
    foreach vt $vt_flavours {
        foreach group {AO INVBUF OA SIMPLE} {
            lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib*]
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    return $files
}

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set seq_lib_ss $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# DFFHQx4 and DFFLQx4 have no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}

set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set tap_cell TAPCELL_ASAP7_75t_L
set site asap7sc7p5t
