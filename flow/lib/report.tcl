# Stage reports: slack per corner, utilization, threshold mix, worst paths

proc slack_ps {scene min_max} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $min_max]]
}

proc negative_slack_ps {scene min_max} {
    return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $min_max]]
}

proc report_stage {stage} {
    global reports
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set area 0.0
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    set out [open $reports/$stage.txt w]
    puts $out [format "setup WNS at SS   %8.1f ps" [slack_ps ss max]]
    puts $out [format "setup TNS at SS   %8.1f ps" [negative_slack_ps ss max]]
    puts $out [format "hold WNS at FF    %8.1f ps" [slack_ps ff min]]
    puts $out [format "hold TNS at FF    %8.1f ps" [negative_slack_ps ff min]]
    puts $out [format "hold WNS at SS    %8.1f ps" [slack_ps ss min]]
    puts $out [format "utilization       %8.1f %%" [expr {100.0 * $area / $core_area}]]
    puts $out [format "standard cells    %8d" $cells]
    puts $out [format "SLVT share        %8.1f %%" [expr {100.0 * $slvt / $cells}]]
    close $out
    puts [exec cat $reports/$stage.txt]
    report_checks -scenes ss -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -fields {fanout cap slew} -digits 1 > $reports/${stage}_setup.rpt
    report_checks -scenes ff -path_delay min -group_path_count 10 -endpoint_path_count 1 \
        -digits 1 > $reports/${stage}_hold.rpt
}
