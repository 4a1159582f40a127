#!/bin/bash
# Sign-off of every level and the project's own checks on the built layouts.
#   make_signoff.sh STEP   runs one step and leaves its status
#   make_signoff.sh        counts every step's status
# make runs the steps as soon as their inputs are built. A step that cannot
# run counts as failed.
set -u
THREADS="${THREADS:-4}"
out=build/make_signoff
mkdir -p "$out"
steps="signoff_cma_lane signoff_cma_update signoff_cma_top"
for mode in func shift; do
    for corner in SS FF; do
        steps="$steps flat_${mode}_$corner"
    done
done
for level in cma_lane cma_update cma_top cma_lane_eco cma_top_eco; do
    for corner in SS TT FF; do
        for mode in func shift; do
            steps="$steps clock_slew_${level}_${mode}_$corner"
        done
    done
done
steps="$steps scan_cma_lane scan_cma_update scan_cma_top four_state tap_latency"
for level in cma_lane cma_update cma_top; do
    steps="$steps floorplan_$level slvt_$level"
done
steps="$steps check_negatives clock_slew_negatives flat_negatives"

# The late change: the lane after its layout ECO, and the closed top with
# that lane. Their sign-off runs go in the tree that make builds in
# build/eco/root, where the patched sources stand in for the frozen ones.
steps="$steps signoff_cma_lane_eco signoff_cma_update_eco signoff_cma_top_eco"
for mode in func shift; do
    for corner in SS FF; do
        steps="$steps flat_eco_${mode}_$corner"
    done
done
steps="$steps scan_cma_lane_eco scan_cma_top_eco four_state_eco tap_latency_eco floorplan_cma_lane_eco slvt_cma_lane_eco"

# A speed grade (GRADE set, in the grade's tree) runs the released design's
# steps on its own build, with its configurations, and no ECO: its RTL has
# the late change from the start. Its faulty input is the floorplan
# check's fixed-die case.
grade="${GRADE:-}"
if [ -n "$grade" ]; then
    steps=$(tr ' ' '\n' <<< "$steps" | grep -v -e _eco -e _negatives | tr '\n' ' ')
    steps="$steps floorplan_negatives"
fi

if [ $# -eq 0 ]; then
    passed=0
    failed=0
    failures=""
    for name in $steps; do
        if [ "$(cat "$out/$name.status" 2>/dev/null)" = 0 ]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            failures="$failures $name"
        fi
    done
    echo
    [ -n "$failures" ] && echo "failed:$failures"
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    exit
fi

name="$1"
rm -f "$out/$name.status"

# The ECO'd design's runs, partition views and databases, each under the
# name of its level, for the scripts that read one folder of levels. The
# update partition's layout is the frozen one; its run in the patched tree
# stands for it.
eco_root=build/eco/root
eco_runs=build/eco/runs
eco_views=build/eco/views
if [[ "$name" == *_eco* ]]; then
    mkdir -p "$eco_runs" "$eco_views"
    ln -sfn ../../signoff/cma_lane_eco "$eco_runs/cma_lane"
    ln -sfn ../../signoff/cma_update_eco "$eco_runs/cma_update"
    ln -sfn ../../signoff/cma_top_eco "$eco_runs/cma_top"
    ln -sfn ../../cma_lane_eco "$eco_views/cma_lane"
    ln -sfn ../../cma_update "$eco_views/cma_update"
fi

# A top's sign-off run peaks at about 31 GB, so make runs the two tops one
# after the other, and each waits until that much memory is free.
if [[ "$name" == signoff_cma_top* ]]; then
    until [ "$(awk '/MemAvailable/ {print int($2 / 1048576)}' /proc/meminfo)" -ge 32 ]; do
        sleep 60
    done
fi

case "$name" in
    signoff_cma_update_eco)
        # the closed update partition, judged with the patched sources
        command=(env -C "$eco_root" signoff run signoff/cma_update.toml --out build/signoff/cma_update_eco
            -j "${SIGNOFF_THREADS:-$THREADS}") ;;
    signoff_*_eco)
        command=(env -C "$eco_root" signoff run "signoff/${name#signoff_}.toml" --out "build/signoff/${name#signoff_}"
            -j "${SIGNOFF_THREADS:-$THREADS}" --record) ;;
    flat_eco_*)
        IFS=_ read -r _ _ mode corner <<< "$name"
        command=(env FLAT_MODE="$mode" FLAT_CORNER="$corner" FLAT_RUNS="$eco_runs" FLAT_VIEWS="$eco_views"
            FLAT_OUT=build/flat_eco sta -no_init -exit scripts/flat_timing.tcl) ;;
    clock_slew_cma_*_eco_*)
        IFS=_ read -r _ _ _ level _ mode corner <<< "$name"
        command=(env CLOCK_SLEW_LEVEL="cma_$level" CLOCK_SLEW_CORNER="$corner" CLOCK_SLEW_MODE="$mode"
            CLOCK_SLEW_RUNS="$eco_runs" CLOCK_SLEW_VIEWS="$eco_views" CLOCK_SLEW_OUT=build/clock_slew_check_eco
            sta -no_init -exit scripts/check_clock_slew.tcl) ;;
    scan_cma_lane_eco)
        command=(env THREADS="$THREADS" SCAN_SHIFT_ODB=build/cma_lane_eco/6_final.odb SCAN_SHIFT_NAME=cma_lane_eco
            scripts/scan_shift.sh cma_lane 6_final) ;;
    scan_cma_top_eco)
        command=(env THREADS="$THREADS" SCAN_SHIFT_ODB_cma_lane=build/cma_lane_eco/6_final.odb SCAN_SHIFT_NAME=cma_top_eco
            scripts/scan_shift.sh cma_top 6_final) ;;
    four_state_eco | tap_latency_eco)
        command=(bash "$eco_root/scripts/${name%_eco}.sh") ;;
    floorplan_cma_lane_eco | slvt_cma_lane_eco)
        command=(env CHECK_ODB=build/cma_lane_eco/6_final.odb CHECK_PLACED_ODB=build/cma_lane/3_1_place_gp.odb
            CHECK_CHAINS=build/cma_lane/scan_chains.txt
            openroad -threads "$THREADS" -no_init -no_splash -exit "scripts/check_${name%%_*}.tcl") ;;
    # the faulty cases first, since the check names below are patterns
    clock_slew_negatives)
        command=(tests/cases/clock_slew/run.sh build/signoff) ;;
    flat_negatives)
        command=(tests/cases/flat_timing/run.sh build/signoff) ;;
    floorplan_negatives)
        command=(tests/cases/checks/grade_run.sh build) ;;
    signoff_*)
        # the top's levels check reads the partitions' runs, so make runs
        # the partitions first. A grade's run goes where the level's would,
        # in the grade's own build.
        if [ -n "$grade" ]; then
            command=(signoff run "signoff/${name#signoff_}_$grade.toml" --out "build/signoff/${name#signoff_}"
                -j "${SIGNOFF_THREADS:-$THREADS}" --record)
        else
            command=(signoff run "signoff/${name#signoff_}.toml" -j "${SIGNOFF_THREADS:-$THREADS}" --record)
        fi ;;
    flat_*)
        IFS=_ read -r _ mode corner <<< "$name"
        command=(env FLAT_MODE="$mode" FLAT_CORNER="$corner" sta -no_init -exit scripts/flat_timing.tcl) ;;
    clock_slew_*)
        IFS=_ read -r _ _ _ level mode corner <<< "$name"
        command=(env CLOCK_SLEW_LEVEL="cma_$level" CLOCK_SLEW_CORNER="$corner" CLOCK_SLEW_MODE="$mode"
            sta -no_init -exit scripts/check_clock_slew.tcl) ;;
    scan_*)
        command=(env THREADS="$THREADS" scripts/scan_shift.sh "${name#scan_}" 6_final) ;;
    four_state)
        command=(bash scripts/four_state.sh) ;;
    tap_latency)
        command=(bash scripts/tap_latency.sh) ;;
    floorplan_* | slvt_*)
        command=(env CHECK_ODB="build/${name#*_}/6_final.odb"
            openroad -threads "$THREADS" -no_init -no_splash -exit "scripts/check_${name%%_*}.tcl") ;;
    check_negatives)
        command=(tests/cases/checks/run.sh build) ;;
    *)
        echo "make_signoff.sh: no step $name"
        exit 2 ;;
esac
echo "=== $name: ${command[*]}"
"${command[@]}" > "$out/$name.log" 2>&1
echo "$?" > "$out/$name.status"
tail -3 "$out/$name.log"
