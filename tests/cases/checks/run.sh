#!/bin/bash
# The floorplan, scan, layer and SLVT checks on faulty copies of the placed
# levels. Every run must fail, and print each FAIL line listed for it.
# Usage: tests/cases/checks/run.sh [folder with cma_lane/ cma_update/ cma_top/]
set -u
source_dir="${1:-build}"
out=build/checks/bad
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
openroad="openroad -threads 4 -no_init -no_splash -exit"
cases=tests/cases/checks
missed=0

# copies of the placed levels, with the faults written in
rm -rf "$out"
for level in cma_lane cma_update cma_top; do
    mkdir -p "$out/$level"
    for file in 3_place.odb 3_1_place_gp.odb scan_chains.txt; do
        cp "$source_dir/$level/$file" "$out/$level/" || exit 1
    done
done
make_fault() {
    BAD_DIR="$out/$1" CUT_FLOP="${CUT_FLOP:-}" $openroad "$cases/$2" > "$out/$1.$2.log" 2>&1 \
        || { echo "$2 did not run:"; tail -5 "$out/$1.$2.log"; exit 1; }
}
make_fault cma_lane bad_lane.tcl
make_fault cma_lane bad_lane_placed.tcl
CUT_FLOP=$(awk '$1 == 2 && $2 == 50 {print $3}' "$out/cma_update/scan_chains.txt") \
    make_fault cma_update bad_update.tcl
make_fault cma_top bad_top.tcl
make_fault . other_level.tcl

# chain 5 of the lane loses its stage at position 100, and chain 0 of the
# top gets the synchronizer's first stage as its last
awk '!($1 == 5 && $2 == 100)' "$source_dir/cma_lane/scan_chains.txt" > "$out/cma_lane/scan_chains.txt"
echo "0 99 u_reset.u_sync.first_stage_reg" >> "$out/cma_top/scan_chains.txt"

# one run: its name, its environment and script, then the FAIL lines it must print
expect() {
    local name="$1" setting="$2" script="$3"
    shift 3
    env $setting $openroad "scripts/$script" > "$out/$name.log" 2>&1
    local status=$?
    echo "=== $name: exit $status"
    if [ "$status" -eq 0 ]; then
        echo "  passed, but it must fail"
        missed=$((missed + 1))
    fi
    for line in "$@"; do
        if grep -F -- "$line" "$out/$name.log" | grep -q "^FAIL: "; then
            echo "  seen: $line"
        else
            echo "  MISSING: $line"
            missed=$((missed + 1))
        fi
    done
}

expect lane_floorplan "CHECK_ODB=$out/cma_lane/3_place.odb" check_floorplan.tcl \
    "the die is 1.524:1, not 1.5:1" \
    "um, not 1.350" "the east core margin is" \
    "utilization before repair is" \
    "u_sample_buf.u_ram is R0, not MY" \
    "u_error_buf.u_ram is not fixed" \
    "sits in the keep-out of u_error_buf.u_ram" \
    "cells outside the error_unit fence: 1" \
    "cap_valid is not on the south edge" \
    "cap_addr[0] is on M4, not on M5" \
    "cap_addr[1] and cap_addr[2] overlap on the south edge" \
    "chain 5 has position 101 where 100 belongs" \
    "chain 5 differs from" \
    "supply pin VDD has shapes on M5 (1), not only on M6" \
    "signal nets above M6: 1"
expect lane_slvt "CHECK_ODB=$out/cma_lane/3_place.odb" check_slvt.tcl \
    "the SLVT share is"
expect update_floorplan "CHECK_ODB=$out/cma_update/3_place.odb" check_floorplan.tcl \
    "u_bank1.u_ram is R0, not MY" \
    "u_bank3.u_ram has 65 of its 65 pins off the M4 tracks" \
    "the east column's banks are not four M4 tracks apart, one above the other" \
    "runs into the keep-out of u_bank3.u_ram" \
    "grd0_valid is not on the west edge" \
    "has its test enable off scan_en" \
    "bank_rdata[0]_reg has SE off scan_en" \
    "chain 2 does not end at scan_out[2]" \
    "scan flops on no chain: 56" \
    "chain 2 differs from" \
    "chains are not balanced"
expect top_floorplan "CHECK_ODB=$out/cma_top/3_place.odb" check_floorplan.tcl \
    "u_lane0 is MY, not R0" \
    "the channel between u_lane1 and u_lane2 is" \
    "um under the lane row, over 12 um" \
    "um off the centre of the lane row" \
    "smp_valid is not on the west edge" \
    "chain 0 ends on the reset synchronizer's first stage u_reset.u_sync.first_stage_reg" \
    "ends on the reset synchronizer's first stage u_reset.u_sync.first_stage_reg" \
    "chain 3 passes from clk to axi_clk" \
    "chains are not balanced" \
    "signal nets above M7: 1"

# runs that cannot measure
expect no_database "CHECK_ODB=$out/none.odb" check_slvt.tcl \
    "no readable database in CHECK_ODB"
expect other_level "CHECK_ODB=$out/other.odb" check_floorplan.tcl \
    "cma_other is not a level of the engine"
expect no_placed_database "CHECK_ODB=$source_dir/cma_update/3_place.odb CHECK_PLACED_ODB=$out/none.odb" check_floorplan.tcl \
    "the placed database $out/none.odb is missing"
expect no_chain_file "CHECK_ODB=$source_dir/cma_update/3_place.odb CHECK_CHAINS=$out/none.txt" check_scan.tcl \
    "$out/none.txt is missing"

echo
echo "$missed expected failures not seen"
[ "$missed" -eq 0 ]
