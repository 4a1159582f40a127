# Placement stage of the 1.2 GHz grade: the released stage, then more
# rounds of setup repair. A repair that stops with misses left starts
# again from the paths that it left: on the grade's lane at 833 ps the
# released stage ended at -55.5 ps, and two more rounds of the same repair
# reached +0.1 ps in a trial on that database.

source flow/release/lib/detail_place.tcl
foreach suffix {.txt _setup.rpt _hold.rpt} {
    file copy -force $reports/3_place$suffix $reports/3_3_place_released_repair$suffix
}

estimate_parasitics -placement
set rounds 0
while {$rounds < 2 && [sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -skip_last_gasp -max_passes 10
    incr rounds
}
# Where no round ran, the released stage's database stands.
if {$rounds} {
    join_fence_buffers
    detailed_placement
    optimize_mirroring
    check_placement
    estimate_parasitics -placement

    check_constraints
    check_supplies
    report_stage 3_place
    write_db $build/3_place.odb
}
