#!/bin/bash
# The floorplan check's fixed-die mode on a faulty copy of a speed grade's
# placed update partition. Run in the grade's tree, where flow/cma_update
# holds the grade's setup. The run must fail and print each FAIL line
# listed for it.
# Usage: tests/cases/checks/grade_run.sh [folder with cma_update/]
set -u
source_dir="${1:-build}"
out=build/checks/grade_bad
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
openroad="openroad -threads 4 -no_init -no_splash -exit"
missed=0

grep -q '^set die_size' flow/cma_update/setup.tcl || { echo "flow/cma_update/setup.tcl sets no fixed die: not a grade's tree"; exit 1; }
rm -rf "$out"
mkdir -p "$out/cma_update"
cp "$source_dir/cma_update/3_1_place_gp.odb" "$out/cma_update/" || exit 1
BAD_DIR="$out/cma_update" $openroad tests/cases/checks/grade_update.tcl > "$out/fault.log" 2>&1 \
    || { echo "grade_update.tcl did not run:"; tail -5 "$out/fault.log"; exit 1; }

CHECK_ODB="$out/cma_update/3_1_place_gp.odb" $openroad scripts/check_floorplan.tcl > "$out/check.log" 2>&1
status=$?
echo "=== grade update floorplan: exit $status"
if [ "$status" -eq 0 ]; then
    echo "  passed, but it must fail"
    missed=$((missed + 1))
fi
for line in "not the released 58.59 x 58.59" "points over the released 55.5%"; do
    if grep -F -- "$line" "$out/check.log" | grep -q "^FAIL: "; then
        echo "  seen: $line"
    else
        echo "  MISSING: $line"
        missed=$((missed + 1))
    fi
done
echo "$missed expected failures not seen"
[ "$missed" -eq 0 ]
