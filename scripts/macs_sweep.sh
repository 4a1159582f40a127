#!/bin/bash
# Workload at 2, 4 and 8 MACs per lane: pass and load cycles of each, into runs/macs_sweep.txt
set -eu
out=build/macs_sweep
mkdir -p "$out"
files=$(python3 -c "import json; d = json.load(open('designs/cma_top.json')); print(' '.join(d['files'] + d['bench']['files']))")
echo '# workload pass and load cycles by MACs per lane, written by scripts/macs_sweep.sh (make macs-sweep)' > "$out/table.txt"
printf '%-6s %-12s %-12s %s\n' macs pass_cycles load_cycles limit >> "$out/table.txt"
for macs in 2 4 8; do
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -Irtl \
        -DCMA_MACS_PER_LANE=$macs --top-module cma_tb -Mdir "$out/obj_$macs" -j 4 \
        $files sim/fakeram_256x64.v sim/fakeram7_64x28.v sim/asap7_icg.v > "$out/build_$macs.log" 2>&1
    "$out/obj_$macs/Vcma_tb" +test=workload +period_ns=0.943 > "$out/run_$macs.log" 2>&1
    grep -q "^BENCH PASS" "$out/run_$macs.log"
    if grep -q "BENCH FAIL" "$out/run_$macs.log"; then exit 1; fi
    pass=$(awk '/FIGURE pass_cycles/ {print $3}' "$out/run_$macs.log")
    load=$(awk '/FIGURE load_cycles/ {print $3}' "$out/run_$macs.log")
    limit=$((30720 / macs + 520))
    if [ "$pass" -gt "$limit" ]; then echo "pass cycles $pass over $limit at $macs MACs"; exit 1; fi
    printf '%-6s %-12s %-12s %s\n' "$macs" "$pass" "$load" "$limit" >> "$out/table.txt"
done
cp "$out/table.txt" runs/macs_sweep.txt
cat runs/macs_sweep.txt
