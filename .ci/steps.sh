#!/bin/bash
# CI steps, each counted; a step that cannot run counts as failed
set -u
THREADS="${THREADS:-4}"
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

step() {
    local name="$1"
    shift
    echo "=== $name"
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        tail -3 "$out/$name.log"
        echo "--- $name: pass"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        tail -30 "$out/$name.log"
        echo "--- $name: FAIL"
    fi
}

# model
step model python3 model/check_model.py

# sources at every level: design, bench, mutants
for level in cma_top cma_lane cma_update; do
    step "signoff_$level" signoff run "signoff/$level.toml" -j "$THREADS" \
        --only lock,design,bench,mutants --out "$out/signoff_$level"
done

# the lane through global placement, with its floorplan and scan check
step place_cma_lane make ci-place THREADS="$THREADS"

# constraints and taps before routing, every level
step early_cma_lane signoff run signoff/cma_lane.toml -j "$THREADS" \
    --early build/cma_lane/3_1_place_gp.odb --out "$out/early_cma_lane"
step synth_cma_update make build/cma_update/1_synth.v THREADS="$THREADS"
step early_cma_update signoff run signoff/cma_update.toml -j "$THREADS" \
    --early build/cma_update/1_synth.v --out "$out/early_cma_update"
step synth_cma_top make build/cma_top/1_synth.v THREADS="$THREADS"
step early_cma_top signoff run signoff/cma_top.toml -j "$THREADS" \
    --early build/cma_top/1_synth.v --out "$out/early_cma_top"

echo
[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
