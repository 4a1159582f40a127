#!/bin/bash
# Tap latency: the tap assertions on the workload, their check counts, and broken copies that must fail
set -u
cd "$(dirname "$0")/.."
out=build/tap_latency
started=$SECONDS
mkdir -p "$out"

fail() {
    echo "TAP LATENCY FAIL: $*"
    echo "run time $((SECONDS - started)) s"
    exit 1
}

design() {
    python3 -c "import json; d = json.load(open('designs/cma_top.json')); $1"
}

rtl_files=$(design "print(' '.join(d['files']))") || fail "designs/cma_top.json can't be read"
bench_files=$(design "print(' '.join(d['bench']['files']))")
timescale=$(design "print(d['bench']['timescale'])")
period="+period_ns=$(design "print(d['clocks'][0]['period_ns'])")"
workload=$(design "print(next(p for p in d['bench']['plusargs'] if p.split()[0] == '+test=workload'))") ||
    fail "no workload run in designs/cma_top.json"
readback=$(design "print(next(p for p in d['bench']['plusargs'] if p.split()[0] == '+test=readback'))") ||
    fail "no readback run in designs/cma_top.json"
models="sim/fakeram_256x64.v sim/fakeram7_64x28.v sim/asap7_icg.v"

# Named assertions
while read -r label file; do
    if ! grep -q "\b$label *: *assert" "rtl/$file"; then
        fail "assertion $label not found in rtl/$file"
    fi
done <<'EOF'
tap_valid_latency cma_update.v
tap_data_latency cma_update.v
tap_idx_latency cma_update.v
tap_one_stage cma_top_tap_pair.v
tap_operand_follows_pin cma_lane.v
EOF

# Probe around the testbench. It only reads dut signals. It counts the cycles
# in which each tap assertion compared a tap word, outside the reset that
# disables it, and follows every word from the bank read (E0) to the lane
# operand register (E5), because the assertions only look one stage at a time.
# The assertions' start-up guard is not repeated, since the bench holds reset
# for longer than that.
probe=$out/tap_latency_probe.sv
cat > "$probe" <<'EOF'
module tap_latency_pair_probe (
    input wire clk,
    input wire enabled,
    input wire valid_in
);

    longint checks = 0;
    reg valid_before = 1'b0;

    always @(posedge clk) begin
        if (enabled && valid_before) begin
            checks++;
        end
        valid_before <= valid_in;
    end

endmodule

module tap_latency_lane_probe #(
    parameter LANE = 0
) (
    input wire         clk,
    input wire         enabled,
    input wire         take_before,
    input wire [111:0] data_before,
    input wire [3:0]   index_pin,
    input wire         read_then,
    input wire [111:0] word_then,
    input wire [3:0]   index_then,
    input wire [63:0]  cycle
);

    longint checks = 0;
    longint chain_checks = 0;
    longint chain_errors = 0;
    reg [3:0] index_before = 4'd0;

    // A take whose word was read five edges before the operand loaded
    always @(posedge clk) begin
        if (enabled && take_before) begin
            checks++;
            if (read_then) begin
                chain_checks++;
                if (data_before != word_then || index_before != index_then) begin
                    chain_errors++;
                    if (chain_errors <= 3) begin
                        $display("TAP CHAIN ERROR lane %0d, cycle %0d: operand from tap %0d word %h, bank read five cycles before gave tap %0d word %h",
                                 LANE, cycle, index_before, data_before, index_then, word_then);
                    end
                end
            end
        end
        index_before <= index_pin;
    end

endmodule

module tap_latency_probe;

    cma_tb bench ();

    wire clk = bench.dut.clk;

    // Update partition, E0 to E2
    wire update_enabled = !bench.dut.u_update.reset;
    wire [111:0] bank_word = {bench.dut.u_update.u_bank3.ram_rdata, bench.dut.u_update.u_bank2.ram_rdata,
                              bench.dut.u_update.u_bank1.ram_rdata, bench.dut.u_update.u_bank0.ram_rdata};

    longint valid_checks = 0;
    longint data_checks = 0;
    longint index_checks = 0;
    longint phase_words [0:7];
    reg [2:1] slot_history = 2'b00;
    reg [2:1] read_history = 2'b00;
    reg [5:1] chain_read = 5'd0;
    reg [111:0] chain_word [1:5];
    reg [3:0] chain_index [1:5];

    initial begin
        for (int phase = 0; phase < 8; phase++) begin
            phase_words[phase] = 0;
        end
        for (int stage = 1; stage <= 5; stage++) begin
            chain_word[stage] = 112'd0;
            chain_index[stage] = 4'd0;
        end
    end

    always @(posedge clk) begin
        if (update_enabled) begin
            if (slot_history[2]) begin
                valid_checks++;
            end
            if (read_history[2]) begin
                data_checks++;
            end
            if (bench.dut.u_update.tap_valid) begin
                index_checks++;
                phase_words[bench.dut.u_update.phase]++;
            end
        end
        slot_history <= {slot_history[1], bench.dut.u_update.slot_e0};
        read_history <= {read_history[1], bench.dut.u_update.read_e0};
    end

    // Bank output as it is loaded at E1, kept for five edges
    always @(posedge clk) begin
        chain_read <= {chain_read[4:1], bench.dut.u_update.read_e0};
        chain_word[1] <= bank_word;
        chain_index[1] <= bench.dut.u_update.index_e0;
        for (int stage = 2; stage <= 5; stage++) begin
            chain_word[stage] <= chain_word[stage - 1];
            chain_index[stage] <= chain_index[stage - 1];
        end
    end

    // Broadcast registers, E3
    tap_latency_pair_probe u_pair01 (
        .clk      (clk),
        .enabled  (!bench.dut.u_pair01.rst),
        .valid_in (bench.dut.u_pair01.tap_valid_in)
    );

    tap_latency_pair_probe u_pair23 (
        .clk      (clk),
        .enabled  (!bench.dut.u_pair23.rst),
        .valid_in (bench.dut.u_pair23.tap_valid_in)
    );

    // Lanes, E4 and E5
    tap_latency_lane_probe #(.LANE(0)) u_lane0 (
        .clk         (clk),
        .enabled     (!bench.dut.u_lane0.rst_q),
        .take_before (bench.dut.u_lane0.tap_take_before),
        .data_before (bench.dut.u_lane0.tap_data_before),
        .index_pin   (bench.dut.u_lane0.tap_idx_q),
        .read_then   (chain_read[5]),
        .word_then   (chain_word[5]),
        .index_then  (chain_index[5]),
        .cycle       (bench.cycle)
    );

    tap_latency_lane_probe #(.LANE(1)) u_lane1 (
        .clk         (clk),
        .enabled     (!bench.dut.u_lane1.rst_q),
        .take_before (bench.dut.u_lane1.tap_take_before),
        .data_before (bench.dut.u_lane1.tap_data_before),
        .index_pin   (bench.dut.u_lane1.tap_idx_q),
        .read_then   (chain_read[5]),
        .word_then   (chain_word[5]),
        .index_then  (chain_index[5]),
        .cycle       (bench.cycle)
    );

    tap_latency_lane_probe #(.LANE(2)) u_lane2 (
        .clk         (clk),
        .enabled     (!bench.dut.u_lane2.rst_q),
        .take_before (bench.dut.u_lane2.tap_take_before),
        .data_before (bench.dut.u_lane2.tap_data_before),
        .index_pin   (bench.dut.u_lane2.tap_idx_q),
        .read_then   (chain_read[5]),
        .word_then   (chain_word[5]),
        .index_then  (chain_index[5]),
        .cycle       (bench.cycle)
    );

    tap_latency_lane_probe #(.LANE(3)) u_lane3 (
        .clk         (clk),
        .enabled     (!bench.dut.u_lane3.rst_q),
        .take_before (bench.dut.u_lane3.tap_take_before),
        .data_before (bench.dut.u_lane3.tap_data_before),
        .index_pin   (bench.dut.u_lane3.tap_idx_q),
        .read_then   (chain_read[5]),
        .word_then   (chain_word[5]),
        .index_then  (chain_index[5]),
        .cycle       (bench.cycle)
    );

    final begin
        $display("TAP COUNT tap_valid_latency dut.u_update %0d", valid_checks);
        $display("TAP COUNT tap_data_latency dut.u_update %0d", data_checks);
        $display("TAP COUNT tap_idx_latency dut.u_update %0d", index_checks);
        $display("TAP COUNT tap_one_stage dut.u_pair01 %0d", u_pair01.checks);
        $display("TAP COUNT tap_one_stage dut.u_pair23 %0d", u_pair23.checks);
        $display("TAP COUNT tap_operand_follows_pin dut.u_lane0 %0d", u_lane0.checks);
        $display("TAP COUNT tap_operand_follows_pin dut.u_lane1 %0d", u_lane1.checks);
        $display("TAP COUNT tap_operand_follows_pin dut.u_lane2 %0d", u_lane2.checks);
        $display("TAP COUNT tap_operand_follows_pin dut.u_lane3 %0d", u_lane3.checks);
        $display("TAP CHAIN dut.u_lane0 %0d %0d", u_lane0.chain_checks, u_lane0.chain_errors);
        $display("TAP CHAIN dut.u_lane1 %0d %0d", u_lane1.chain_checks, u_lane1.chain_errors);
        $display("TAP CHAIN dut.u_lane2 %0d %0d", u_lane2.chain_checks, u_lane2.chain_errors);
        $display("TAP CHAIN dut.u_lane3 %0d %0d", u_lane3.chain_checks, u_lane3.chain_errors);
        $display("TAP PHASE filter %0d", phase_words[1]);
        $display("TAP PHASE correlation_filter %0d", phase_words[3]);
        $display("TAP PHASE sweep %0d", phase_words[5]);
    end

endmodule
EOF

# One build of the probe and the bench: name, RTL folder. The C++ is compiled
# at -O1, which builds in about two thirds of the default's time and still runs
# the workload in a second or two.
build() {
    local name="$1"
    local rtl="$2"
    local sources
    local seconds=$SECONDS
    sources=$(echo "$rtl_files" | sed "s#rtl/#$rtl/#g")
    rm -rf "$out/$name/obj"
    # Verilator makes the -Mdir folder but not its parent: a clean checkout
    # has none, and the build failed there with "Can't write file".
    mkdir -p "$out/$name"
    if ! timeout 600 verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale "$timescale" \
        -I"$rtl" --top-module tap_latency_probe -Mdir "$out/$name/obj" -j 4 \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
        $sources $bench_files $models "$probe" > "$out/$name.build.log" 2>&1; then
        tail -20 "$out/$name.build.log"
        fail "the $name build failed (see $out/$name.build.log)"
    fi
    echo "$name: built in $((SECONDS - seconds)) s"
}

# One bench run: build name, log name, plusargs. Leaves the exit status in $status.
simulate() {
    local name="$1"
    local log="$out/$2.log"
    local seconds=$SECONDS
    shift 2
    timeout 120 "$out/$name/obj/Vtap_latency_probe" "$@" "$period" > "$log" 2>&1
    status=$?
    echo "$name: $* $period, $((SECONDS - seconds)) s, exit $status"
}

# A run passes on BENCH PASS with no failure, no assertion and a clean exit
run_passed() {
    local log="$out/$1.log"
    [ "$status" -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log" &&
        ! grep -q "%Error" "$log" && ! grep -q "Assertion failed" "$log" && ! grep -q "TAP CHAIN ERROR" "$log"
}

# The design
build design rtl
simulate design workload $workload
if ! run_passed workload; then
    grep -E "BENCH FAIL|%Error|Assertion failed|TAP CHAIN ERROR" "$out/workload.log" | head -10
    fail "the workload run did not pass (exit $status)"
fi
runs="workload"

sweep_words=$(awk '/^TAP PHASE sweep/ {print $4}' "$out/workload.log")
if [ "${sweep_words:-0}" -eq 0 ]; then
    simulate design readback $readback
    if ! run_passed readback; then
        grep -E "BENCH FAIL|%Error|Assertion failed|TAP CHAIN ERROR" "$out/readback.log" | head -10
        fail "the readback run did not pass (exit $status)"
    fi
    runs="workload readback"
fi

# Checks per assertion over the runs
logs=$(for run in $runs; do echo "$out/$run.log"; done)
counts=$(cat $logs | awk '
    /^TAP COUNT/ { checks[$3 " " $4] += $5; if (!(($3 " " $4) in order)) { order[$3 " " $4] = ++n; key[n] = $3 " " $4 } }
    END { for (i = 1; i <= n; i++) print key[i], checks[key[i]] }')
if [ "$(echo "$counts" | grep -c .)" -ne 9 ]; then
    fail "the probe printed $(echo "$counts" | grep -c .) of 9 assertion counts"
fi
printf '%-26s %-16s %s\n' assertion instance checks
echo "$counts" | while read -r label instance checks; do
    printf '%-26s %-16s %s\n' "$label" "$instance" "$checks"
done
if echo "$counts" | awk '$3 == 0 { found = 1 } END { exit !found }'; then
    fail "an assertion never compared a tap word: $(echo "$counts" | awk '$3 == 0 { printf "%s %s ", $1, $2 }')"
fi

chain=$(cat $logs | awk '/^TAP CHAIN dut/ { checks += $4; errors += $5; lanes++ } END { print lanes + 0, checks + 0, errors + 0 }')
read -r chain_lanes chain_checks chain_errors <<< "$chain"
echo "bank read to operand in five cycles: $chain_checks words checked, $chain_errors wrong"
if [ "$chain_lanes" -eq 0 ] || [ "$chain_checks" -eq 0 ] || [ "$chain_errors" -ne 0 ]; then
    fail "the five-cycle check from the bank read to the operand did not hold on every word"
fi
phases=$(cat $logs | awk '/^TAP PHASE/ { words[$3] += $4 } END { printf "filter %d, correlation filter %d, sweep %d", words["filter"], words["correlation_filter"], words["sweep"] }')
echo "tap words broadcast: $phases"
if [[ "$phases" == *"sweep 0" ]]; then
    fail "no run broadcast a write-back sweep"
fi

# Broken copy: a second broadcast register in every tap pair
rm -rf "$out/pair_stage"
mkdir -p "$out/pair_stage"
cp -rL rtl "$out/pair_stage/rtl"
pair="$out/pair_stage/rtl/cma_top_tap_pair.v"
sed -i \
    -e 's/^\( *\)tap_idx <= tap_idx_in;/\1tap_idx_extra <= tap_idx_in;\n\1tap_idx <= tap_idx_extra;/' \
    -e 's/^\( *\)tap_data <= tap_data_in;/\1tap_data_extra <= tap_data_in;\n\1tap_data <= tap_data_extra;/' \
    -e 's/^\( *\)tap_valid <= tap_valid_in;/\1tap_valid_extra <= tap_valid_in;\n\1tap_valid <= tap_valid_extra;/' \
    -e 's/^\( *\)tap_valid <= 1.b0;/\1tap_valid_extra <= 1'"'"'b0;\n\1tap_valid <= 1'"'"'b0;/' \
    -e 's/^);$/);\n\n    reg         tap_valid_extra;\n    reg [3:0]   tap_idx_extra;\n    reg [111:0] tap_data_extra;/' \
    "$pair"
if [ "$(grep -c "_extra <=" "$pair")" -ne 4 ] || [ "$(grep -c "<= tap_[a-z]*_extra;" "$pair")" -ne 3 ] ||
    [ "$(grep -c "^    reg .*_extra;" "$pair")" -ne 3 ]; then
    fail "the extra broadcast stage was not applied to $pair"
fi
build pair_stage "$out/pair_stage/rtl"
simulate pair_stage pair_stage $workload
echo "  $(grep -m 1 "Assertion failed" "$out/pair_stage.log")"
if run_passed pair_stage; then
    fail "the copy with a second broadcast stage passed"
fi
if ! grep -q "Assertion failed.*tap_one_stage" "$out/pair_stage.log"; then
    grep -E "BENCH|%Error|TAP CHAIN ERROR" "$out/pair_stage.log" | head -5
    fail "the copy with a second broadcast stage failed without tap_one_stage"
fi

# Broken copy: the relation of every other named assertion broken. The error
# limit is raised so that the run goes on past the first failure and every
# assertion gets its chance to report.
rm -rf "$out/relations"
mkdir -p "$out/relations"
cp -rL rtl "$out/relations/rtl"
update="$out/relations/rtl/cma_update.v"
lane="$out/relations/rtl/cma_lane.v"
sed -i \
    -e 's/^\( *\)tap_valid <= slot_e1;/\1tap_valid <= slot_e0;/' \
    -e 's/^\( *\)tap_idx <= index_e1;/\1tap_idx <= index_e0;/' \
    -e 's/^\( *\)tap_data <= bank_rdata;/\1tap_data <= ~bank_rdata;/' \
    "$update"
sed -i -e 's/^\( *\)a_operand <= a_next;/\1a_operand <= a_next ^ 32'"'"'d1;/' "$lane"
if [ "$(grep -c -E "tap_valid <= slot_e0;|tap_idx <= index_e0;|tap_data <= ~bank_rdata;" "$update")" -ne 3 ] ||
    [ "$(grep -c "a_operand <= a_next ^ 32'd1;" "$lane")" -ne 1 ]; then
    fail "the broken relations were not applied to $update and $lane"
fi
build relations "$out/relations/rtl"
simulate relations relations $workload +verilator+error+limit+100000
fired=$(grep "Assertion failed in" "$out/relations.log" | sed 's/.*Assertion failed in [^ ]*bench\.\([^:]*\):.*/\1/' | sort | uniq -c)
echo "$fired" | sed "s/^ */  /"
if run_passed relations; then
    fail "the copy with broken relations passed"
fi
for instance in u_update.tap_valid_latency u_update.tap_data_latency u_update.tap_idx_latency \
    u_lane0.mac u_lane1.mac u_lane2.mac u_lane3.mac; do
    if ! echo "$fired" | grep -q "dut\.$instance"; then
        fail "dut.$instance did not fire on the copy with broken relations"
    fi
done

# Broken copy: a second tap input register in every lane, which no single-stage assertion sees
rm -rf "$out/lane_stage"
mkdir -p "$out/lane_stage"
cp -rL rtl "$out/lane_stage/rtl"
lane="$out/lane_stage/rtl/cma_lane.v"
sed -i \
    -e 's/^\( *\)tap_valid_q <= tap_valid;/\1tap_valid_extra <= tap_valid;\n\1tap_valid_q <= tap_valid_extra;/' \
    -e 's/^\( *\)tap_idx_q <= tap_idx;/\1tap_idx_extra <= tap_idx;\n\1tap_idx_q <= tap_idx_extra;/' \
    -e 's/^\( *\)tap_data_q <= tap_data;/\1tap_data_extra <= tap_data;\n\1tap_data_q <= tap_data_extra;/' \
    -e 's/^\( *\)reg \[111:0\] tap_data_q;/&\n\1reg         tap_valid_extra;\n\1reg [3:0]   tap_idx_extra;\n\1reg [111:0] tap_data_extra;/' \
    "$lane"
if [ "$(grep -c "_extra <=" "$lane")" -ne 3 ] || [ "$(grep -c "<= tap_[a-z]*_extra;" "$lane")" -ne 3 ] ||
    [ "$(grep -c "^    reg .*_extra;" "$lane")" -ne 3 ]; then
    fail "the extra lane input stage was not applied to $lane"
fi
build lane_stage "$out/lane_stage/rtl"
simulate lane_stage lane_stage $workload
grep -m 2 -E "TAP CHAIN ERROR|Assertion failed" "$out/lane_stage.log" | sed "s/^/  /"
echo "  $(grep -m 1 -E "^BENCH (PASS|FAIL)" "$out/lane_stage.log")"
if run_passed lane_stage; then
    fail "the copy with a second lane input register passed"
fi
if ! grep -q "TAP CHAIN ERROR" "$out/lane_stage.log"; then
    grep -E "BENCH|%Error" "$out/lane_stage.log" | head -5
    fail "the copy with a second lane input register failed without the five-cycle check"
fi

echo "run time $((SECONDS - started)) s"
echo "TAP LATENCY PASS"
