#!/bin/bash
# Four-state reset simulation of cma_top in Icarus, and a copy without the default warm-start write that must fail
set -u
cd "$(dirname "$0")/.."
out=build/four_state
case_name="${CASE:-workload}"
limit="${TIME_LIMIT:-600}"
mkdir -p "$out"

files=$(python3 -c "import json; d = json.load(open('designs/cma_top.json')); print(' '.join(f for f in d['files'] if f.endswith('.v')))")
if [ -z "$files" ]; then
    echo "FOUR STATE FAIL: no RTL files in designs/cma_top.json"
    exit 1
fi
models="sim/fakeram_256x64.v sim/fakeram7_64x28.v sim/asap7_icg.v"

# Build and run one copy of the RTL: name, RTL folder. Leaves the verdict in $verdict.
# Icarus skips the concurrent assertions and prints a failed immediate
# assertion as ERROR without stopping, so the log is searched for it.
simulate() {
    local name="$1"
    local rtl="$2"
    local sources
    local status
    local seconds
    sources=$(echo "$files" | sed "s#rtl/#$rtl/#g")
    verdict=""
    if ! iverilog -g2012 -gsupported-assertions -I"$rtl" -s cma_four_state_tb -o "$out/$name.vvp" \
        tests/four_state/cma_four_state_tb.sv $sources $models > "$out/$name.build.log" 2>&1; then
        cat "$out/$name.build.log"
        verdict="compile error"
        return
    fi
    seconds=$SECONDS
    timeout "$limit" vvp -n "$out/$name.vvp" +case="$case_name" > "$out/$name.log" 2>&1
    status=$?
    echo "$name: $((SECONDS - seconds)) s, exit $status"
    if [ "$status" -eq 124 ]; then
        verdict="time-out after $limit s"
    elif [ "$status" -ne 0 ]; then
        verdict="vvp exit $status"
    elif grep -q "^FOUR STATE FAIL" "$out/$name.log"; then
        verdict=$(grep -m 1 "^FOUR STATE FAIL" "$out/$name.log")
    elif grep -q "^ERROR:" "$out/$name.log"; then
        verdict="assertion failed: $(grep -m 1 -A 1 '^ERROR:' "$out/$name.log" | tr -s ' \n' ' ')"
    elif grep -q "^FOUR STATE PASS" "$out/$name.log"; then
        verdict=$(grep -m 1 "^FOUR STATE PASS" "$out/$name.log")
    else
        verdict="no final line"
    fi
    grep -v "^FOUR STATE" "$out/$name.log" | grep -v "finish called" | head -40 | sed "s/^/  /"
    echo "  $verdict"
}

# The design as it is
simulate rtl rtl
design_verdict="$verdict"

# The same RTL with the sequencer never asking for the default warm-start set
rm -rf "$out/no_warm_default"
mkdir -p "$out/no_warm_default"
cp -rL rtl "$out/no_warm_default/rtl"
sed -i "s/cfg_warm_default <= ~warm_flag;/cfg_warm_default <= 1'b0;/" "$out/no_warm_default/rtl/cma_top_sequencer.v"
if [ "$(grep -c "cfg_warm_default <= 1'b0;" "$out/no_warm_default/rtl/cma_top_sequencer.v")" != 1 ]; then
    echo "FOUR STATE FAIL: the warm-start request was not found in cma_top_sequencer.v"
    exit 1
fi
simulate no_warm_default "$out/no_warm_default/rtl"
broken_verdict="$verdict"

if [[ "$design_verdict" != "FOUR STATE PASS"* ]]; then
    echo "FOUR STATE FAIL (design: ${design_verdict#FOUR STATE FAIL })"
    exit 1
fi
if [[ "$broken_verdict" != "FOUR STATE FAIL "*unknown* ]]; then
    echo "FOUR STATE FAIL: the copy without the default warm start gave: $broken_verdict"
    exit 1
fi
echo "FOUR STATE PASS (case $case_name; the copy without the default warm start fails as it must)"
