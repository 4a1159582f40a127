#!/bin/bash
# CI steps, each counted; a step that cannot run counts as failed
set -u
THREADS="${THREADS:-4}"
out=build/ci
mkdir -p "$out"
rm -f "$out"/*.status

# one step in the background: its log and its exit status
start() {
    local name="$1"
    shift
    ( "$@" > "$out/$name.log" 2>&1; echo $? > "$out/$name.status" ) &
}

# the model, then the sign-off of the sources at every level and the lane
# through global placement, side by side
start model python3 model/check_model.py
# the spare-word bench on the RTL, and on a copy that keeps the lag between checks
start spare_words tests/cases/spare_words/run.sh
for level in cma_top cma_lane cma_update; do
    start "signoff_$level" signoff run "signoff/$level.toml" -j "$THREADS" \
        --only lock,design,bench,mutants --out "$out/signoff_$level"
done
start place_cma_lane make ci-place THREADS="$THREADS"
start synth_others make build/cma_update/1_synth.v build/cma_top/1_synth.v THREADS="$THREADS"
# the 1.2 GHz grade's lane through global placement with its floorplan and
# SLVT checks, and the grade's other levels synthesized, in its own tree
start grade_1200_place make grade-1200-ci-place grade-1200-synth THREADS="$THREADS"
wait

# constraints and taps before routing, every level
start early_cma_lane signoff run signoff/cma_lane.toml -j "$THREADS" \
    --early build/cma_lane/3_1_place_gp.odb --out "$out/early_cma_lane"
start early_cma_update signoff run signoff/cma_update.toml -j "$THREADS" \
    --early build/cma_update/1_synth.v --out "$out/early_cma_update"
start early_cma_top signoff run signoff/cma_top.toml -j "$THREADS" \
    --early build/cma_top/1_synth.v --out "$out/early_cma_top"

# the grade's constraints and taps, every level, in the grade's tree
grade_root=build/1200/root
start early_cma_lane_1200 env -C "$grade_root" signoff run signoff/cma_lane_1200.toml -j "$THREADS" \
    --early build/cma_lane/3_1_place_gp.odb --out build/ci/early_cma_lane_1200
start early_cma_update_1200 env -C "$grade_root" signoff run signoff/cma_update_1200.toml -j "$THREADS" \
    --early build/cma_update/1_synth.v --out build/ci/early_cma_update_1200
start early_cma_top_1200 env -C "$grade_root" signoff run signoff/cma_top_1200.toml -j "$THREADS" \
    --early build/cma_top/1_synth.v --out build/ci/early_cma_top_1200

# line and branch coverage of all bench runs, every level
for level in cma_top cma_lane cma_update; do
    start "coverage_$level" signoff run "signoff/$level.toml" -j "$THREADS" \
        --only coverage --out "$out/coverage_$level"
done
wait

passed=0
failed=0
failures=""
for name in model spare_words signoff_cma_top signoff_cma_lane signoff_cma_update place_cma_lane synth_others \
    early_cma_lane early_cma_update early_cma_top coverage_cma_top coverage_cma_lane coverage_cma_update \
    grade_1200_place early_cma_lane_1200 early_cma_update_1200 early_cma_top_1200; do
    echo "=== $name"
    status=$(cat "$out/$name.status" 2> /dev/null || echo missing)
    if [ "$status" = 0 ]; then
        passed=$((passed + 1))
        tail -4 "$out/$name.log"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        tail -30 "$out/$name.log"
        echo "--- $name: FAIL ($status)"
    fi
done

echo
[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
