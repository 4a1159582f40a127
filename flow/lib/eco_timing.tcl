# Extraction and timing shared by the ECO scripts

# Extract a written database in a child session and read its SPEF into
# both corners. The placement estimate comes first: the SPEF replaces it on
# every net it holds, and the resizer estimates again only the nets that a
# repair changes. Without it, a net that repair_design split kept its
# driver's whole extracted wire and the new net had none, so that the hold
# repair after it read 15 ps on links into lane 0 that the routed layout
# had at -7.8 ps (run record top-6).
proc extract_corners {odb spef} {
    set ::env(EXTRACT_ODB) $odb
    set ::env(EXTRACT_SPEF) $spef
    exec openroad -threads [sta::thread_count] -no_init -no_splash -exit flow/lib/extract.tcl \
        > [file rootname $spef]_extract.log 2>@1
    estimate_parasitics -placement
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
    read_constraints_again
}

# The constraints count every port delay from the register that is nearest
# the mean clock arrival when they are read (at_mean_arrival). Read before
# any parasitics, they chose u_tap_bridge.tw_addr[0]_reg on the top, and
# u_capture.square_q[53]_reg once the tree was extracted, which moved hold
# on the input paths by about 18 ps against sign-off. They are read again
# on the extracted tree, and the level's own settings for the ECO after
# them, in the order of the first reading. Only the reference pins change
# (run record eco-2).
proc read_constraints_again {} {
    global design
    read_constraints flow/$design/func.sdc
    set_propagated_clock [all_clocks]
    if {[file exists flow/$design/eco.tcl]} {
        uplevel #0 source flow/$design/eco.tcl
    }
}

# What a round repairs: setup or hold below zero at SS or FF, or any slew
# or capacitance over its limit. (Counting fanout misses here crashed the
# timer in CheckFanouts; repair_design covers fanout in every round.)
proc misses {} {
    set found {}
    if {[slack_ps ss max] < 0} {
        lappend found "setup [format %.1f [slack_ps ss max]] ps"
    }
    foreach corner {ss ff} {
        if {[slack_ps $corner min] < 0} {
            lappend found "hold at [string toupper $corner] [format %.1f [slack_ps $corner min]] ps"
        }
    }
    foreach {what count} [list slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count]] {
        if {$count > 0} {
            lappend found "$count $what"
        }
    }
    return $found
}

# Extraction of the final database in this session, after it is written,
# because the extractor drops the router's patches. ASAP7 has one rule set,
# so both corners read the same SPEF.
proc extract_final {spef} {
    global platform
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}
