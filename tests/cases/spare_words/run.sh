#!/bin/bash
# The spare-word bench (tb/cma_spare_tb.sv) on the RTL and on a faulty copy.
# The RTL must give BENCH PASS. In the copy, lag_kept.patch drops the
# correlation unit's clearing of its lag at a check's start, so a check that
# follows another one reads lag 15 first, a spare word, and the bench must
# fail. Each case named runs on both; the default is the two cases of the
# sign-off configurations. Prints SPARE WORDS PASS or SPARE WORDS FAIL.
# Usage: tests/cases/spare_words/run.sh [case...], from the repository root
set -u
cases_run=("$@")
[ ${#cases_run[@]} -eq 0 ] && cases_run=(warmstart singularlag)
out=build/spare_words
models="sim/fakeram_256x64.v sim/fakeram7_64x28.v sim/asap7_icg.v"

for tool in verilator patch python3 timeout; do
    command -v "$tool" > /dev/null || { echo "SPARE WORDS FAIL: $tool is not installed"; exit 1; }
done
period=$(python3 -c 'import json; print(json.load(open("designs/cma_top.json"))["clocks"][0]["period_ns"])') || {
    echo "SPARE WORDS FAIL: designs/cma_top.json can't be read"
    exit 1
}

rm -rf "$out"
mkdir -p "$out/fault"
cp -r rtl "$out/fault/rtl"
if ! patch -s -d "$out/fault" -p1 < tests/cases/spare_words/lag_kept.patch; then
    echo "SPARE WORDS FAIL: lag_kept.patch does not apply"
    exit 1
fi

# the bench on one RTL folder: name, folder
build() {
    local files
    mkdir -p "$out/$1"
    files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + f[3:] for f in json.load(open("designs/cma_top.json"))["files"]))' "$2")
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -I"$2" \
        --top-module cma_spare_tb -Mdir "$out/$1/obj" -j 4 $files $models tb/cma_spare_tb.sv \
        > "$out/$1.build.log" 2>&1
}

# one run: RTL name, case; prints the run's exit status and first verdict line
run() {
    local log="$out/$1.$2.log"
    if [ ! -x "$out/$1/obj/Vcma_spare_tb" ]; then
        echo "no bench: $(grep -m 1 '%Error' "$out/$1.build.log")"
        return
    fi
    timeout 300 "$out/$1/obj/Vcma_spare_tb" "+case=$2" "+period_ns=$period" > "$log" 2>&1
    echo "exit $?: $(grep -E 'BENCH (PASS|FAIL)' "$log" | head -1)"
}

build rtl rtl
build fault "$out/fault/rtl"
failed=0
for name in "${cases_run[@]}"; do
    rtl_result=$(run rtl "$name")
    fault_result=$(run fault "$name")
    printf '%-32s %s\n' "$name on the RTL:" "$rtl_result" "$name on the faulty copy:" "$fault_result"
    if [ "$rtl_result" != "exit 0: BENCH PASS" ] || grep -q "BENCH FAIL" "$out/rtl.$name.log"; then
        echo "FAIL $name: the RTL does not pass"
        failed=1
    fi
    if ! echo "$fault_result" | grep -q "^exit 0: BENCH FAIL cycle [0-9]*: $name, acquisition [12]"; then
        echo "FAIL $name: the faulty copy is not caught in an acquisition"
        failed=1
    fi
done
if [ "$failed" -eq 0 ]; then
    echo "SPARE WORDS PASS"
else
    echo "SPARE WORDS FAIL"
    exit 1
fi
