#!/bin/bash
# Scan shift simulation of one level's layout: scripts/scan_shift.sh LEVEL [STAGE]
set -u

level="${1:-}"
threads="${THREADS:-4}"
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"

# The stage's database is build/LEVEL/STAGE.odb, or SCAN_SHIFT_ODB. The top
# takes its partitions from their own SCAN_SHIFT_PARTITION_STAGE.
stage="${2:-${SCAN_SHIFT_STAGE:-6_final}}"
partition_stage="${SCAN_SHIFT_PARTITION_STAGE:-$stage}"

# "swap CHAIN POSITION", "cut CHAIN POSITION" or "enable" breaks a copy of
# the level's netlist, to show that the check fails.
fault="${SCAN_SHIFT_FAULT:-}"

fail() {
    echo "error: $*"
    echo "SCAN SHIFT FAIL"
    exit 1
}

# a fault that leaves the next steps able to run
problems=0
problem() {
    echo "error: $*"
    problems=$((problems + 1))
}

case "$level" in
    cma_lane|cma_update)
        partitions=""
        ;;
    cma_top)
        partitions="cma_lane cma_update"
        ;;
    *)
        echo "usage: scripts/scan_shift.sh cma_lane|cma_update|cma_top [STAGE]"
        fail "unknown level '$level'"
        ;;
esac

for tool in openroad yosys verilator tclsh timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done

declare -A databases
databases[$level]="${SCAN_SHIFT_ODB:-build/$level/$stage.odb}"
# SCAN_SHIFT_ODB_cma_lane (or _cma_update) puts another database of that
# partition in the top, such as the lane after a layout ECO.
for partition in $partitions; do
    override="SCAN_SHIFT_ODB_$partition"
    databases[$partition]="${!override:-build/$partition/$partition_stage.odb}"
done
for name in $level $partitions; do
    for file in "${databases[$name]}" "build/$name/scan_chains.txt"; do
        [ -f "$file" ] || fail "$file is missing"
    done
done

work="build/scan_sim/${SCAN_SHIFT_NAME:-$level}"
if [ -n "$fault" ]; then
    work="build/scan_sim/${SCAN_SHIFT_NAME:-$level}_fault_${fault%% *}"
fi
rm -rf "$work"
start=$SECONDS

# Databases and chain lists are copied first, because the flow may rewrite
# them while we run.
for name in $level $partitions; do
    odb="${databases[$name]}"
    mkdir -p "$work/$name"
    cp "$odb" "$work/$name/layout.odb" && cp "build/$name/scan_chains.txt" "$work/$name/scan_chains.txt" \
        || fail "cannot copy $odb"
    cmp -s "$odb" "$work/$name/layout.odb" || fail "$odb changed while it was copied"
    echo "$name: $odb, written $(date -r "$odb" "+%F %R")"
done

# netlists and instance lists
for name in $level $partitions; do
    (
        export SCAN_ODB="$work/$name/layout.odb"
        export SCAN_NETLIST="$work/$name/netlist.v"
        export SCAN_INSTANCES="$work/$name/instances.txt"
        export SCAN_PHYSICAL="$work/$name/physical.txt"
        export SCAN_CHAINS="$work/$name/scan_chains.txt"
        if [ "$name" = "$level" ] && [ -n "$fault" ]; then
            export SCAN_FAULT="$fault"
        fi
        timeout 900 openroad -threads "$threads" -no_init -no_splash -exit scripts/scan_shift_netlist.tcl \
            > "$work/$name/netlist.log" 2>&1
    ) || { tail -5 "$work/$name/netlist.log"; fail "netlist of $name not written"; }
    grep -q '^\[ERROR' "$work/$name/netlist.log" && fail "netlist of $name: $(grep -m1 '^\[ERROR' "$work/$name/netlist.log")"
    [ -s "$work/$name/netlist.v" ] || fail "netlist of $name is empty"
    grep -E '^(scan enable|fault|note):' "$work/$name/netlist.log" | sed "s/^/$name /"
    if grep -q '^error:' "$work/$name/netlist.log"; then
        problem "$name: $(grep -m1 '^error:' "$work/$name/netlist.log" | cut -c8-)"
    fi
done
netlist_time=$((SECONDS - start))

# cell models from the kit's Liberty, and empty ones for physical cells
SCAN_CELLS="$work/cells.v" timeout 600 yosys -q -c scripts/scan_shift_cells.tcl > "$work/cells.log" 2>&1 \
    || { tail -5 "$work/cells.log"; fail "cell models not written"; }
sort -u "$work"/*/physical.txt | while read -r name; do
    printf 'module %s ();\nendmodule\n\n' "$name"
done > "$work/physical.v"

# every master has a model
models="$work/cells.v $work/physical.v sim/asap7_icg.v sim/fakeram_256x64.v sim/fakeram7_64x28.v"
sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $models $work/*/netlist.v | sort -u > "$work/modules.txt"
missing=$(cat "$work"/*/instances.txt | awk '{print $2}' | sort -u | comm -23 - "$work/modules.txt")
[ -z "$missing" ] || fail "no model for: $(echo $missing)"

# expected chains and stage probes, and which registers sit in no chain
timeout 300 tclsh scripts/scan_shift_probes.tcl "$work" "$level" > "$work/probes.log" 2>&1
probes_status=$?
cat "$work/probes.log"
[ $probes_status -eq 0 ] || problem "chain lists do not match the netlists"
[ -s "$work/probes.vh" ] || fail "no stage probes written"

# build
build_start=$SECONDS
top_define="+define+SCAN_SHIFT_LEVEL=$level"
if [ "$level" = cma_top ]; then
    top_define="+define+SCAN_SHIFT_TOP"
fi
timeout 3600 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --x-initial unique \
    --top-module scan_shift_bench -Mdir "$work/obj" -j "$threads" "$top_define" -I"$work" \
    tests/scan/scan_shift_bench.v $models $work/*/netlist.v > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; fail "bench did not build"; }
build_time=$((SECONDS - build_start))

# Registers start from random values, as after power-up.
shift_start=$SECONDS
timeout 600 "$work/obj/Vscan_shift_bench" +chains="$work/chains.hex" +probes="$work/probes.hex" \
    +verilator+rand+reset+2 +verilator+seed+7 > "$work/shift.log" 2>&1
shift_status=$?
shift_time=$((SECONDS - shift_start))

# summary, with the name of each chain's first wrong stage
awk -v names="$work/probes.txt" '
    BEGIN {
        while ((getline line < names) > 0) {
            split(line, field, " ")
            name[field[1]] = field[4]
        }
    }
    /^chain .* first wrong stage: probe/ {
        print $0 " " name[$NF]
        next
    }
    /^chain |shift cycles|^error/ {
        print
    }
' "$work/shift.log"
echo "$level: netlists ${netlist_time} s, build ${build_time} s, shift ${shift_time} s, total $((SECONDS - start)) s"

passed=$(grep -c '^chain .* PASS$' "$work/shift.log")
[ $shift_status -eq 0 ] || fail "shift exited with $shift_status ($passed of 16 chains pass)"
[ "$passed" -eq 16 ] || fail "$passed of 16 chains pass"
grep -q '^SCAN BENCH PASS' "$work/shift.log" || fail "bench gave no verdict"
[ $problems -eq 0 ] || fail "$problems structural faults above, though the shift passed"
echo "SCAN SHIFT PASS"
