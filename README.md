# graciosa-cma

The blind constant-modulus acquisition engine of one line interface of a
coherent optical DSP. It captures a 2,048-sample T/2-spaced snapshot of both
polarizations, runs batch CMA on it through a 2x2 butterfly of 15-tap complex
FIRs, checks the two outputs for a singular lock, and writes the converged
taps into the main equalizer's tap bank. It is built in ASAP7 at 1.06 GHz as
two levels: four lane partitions (`cma_lane`) and one update partition
(`cma_update`) placed in the top (`cma_top`), with 12 SRAMs in all.

![cma_top with the ECO'd lanes: partitions in green, the top's own logic in red, fill in grey](runs/cma_top_eco_map.png)

The routed layouts are in `runs/` (`cma_lane_route.png`, `cma_update_route.png`,
`cma_top_route.png`), with the floorplan maps of the closed top and of the top
with the ECO'd lanes (`cma_top_map.png`, `cma_top_eco_map.png`).

## The five-bit restart count

RESTART_COUNT is held in five bits from the sequencer to the register, so
after a stop at RESTART_LIMIT 15 it reads 16, as the specification's Counts
and reported figures section asks. The bench's `test_edges` ends with the
case `restart_count_16`, which fails on the four-bit count and passes on
this one (run record `restart-count-1`). The stop decision is unchanged.
`make eco` regenerates every case of the late change, `restart_count_16`
among them, and ends with ECO BENCH PASS.

The change is in the top's own logic, so every top built from this RTL is
laid out again: `cma_top`, `cma_top_eco` (the same top database, streamed
with the ECO'd lane) and the 1.2 GHz grade's `cma_top_1200`. The
partitions' RTL and flow files are unchanged. At the top the clock stage gives
the capture unit on the west edge a clock tree of its own, fed from the
`clk` port by a run of the spine, as the equalizer port unit at the other
end of the register tree has (the specification, Clocks and modes), and the timing ECO
places its moving cells without padding.

The released design is signed off by one `make signoff` on a clean
checkout of commit `c14181d` with an empty build folder (run record
`signoff-10`): it built every level to GDS, made the late change's ECO on
the closed lane, and ran `signoff` on the five configurations and the
project's own checks on both designs. Every figure that it recorded equals
the one in `runs/signoff.csv`, against which the release runs of run
records `signoff-7` (the partitions) and `signoff-9` (the tops) compared
theirs. The grade's top is that of run record `grade-4`.

| Configuration | Sign-off run |
|---|---|
| `cma_lane` | PASS, 28 checks (signoff-10) |
| `cma_update` | PASS, 28; on the patched sources PASS, 28 (signoff-10); with the spare-word bench PASS, 28 (spare-words-1) |
| `cma_top` | PASS, 29 (signoff-10); `--release` PASS, 30 (signoff-9); with the spare-word bench, lock to mutants PASS (spare-words-1) |
| `cma_lane_eco` | PASS, 28 (signoff-10) |
| `cma_top_eco` | PASS, 29 (signoff-10); `--release` PASS, 30 (signoff-9) |
| `cma_lane_1200` | PASS, 27 (grade-2) |
| `cma_update_1200` | PASS, 27 (grade-2) |
| `cma_top_1200` | PASS, 28 (grade-4) |

On `cma_top`, setup at SS is +20.9 ps (`eq_rdata[21]`), hold +13.5 ps at FF
and +12.2 ps at SS, and the `clk` port registers lie within 19.8 ps of
their mean arrival at SS (`u_capture.beat_data[16]_reg`, early), against
5% of the period (47.2 ps). Flat timing passes on both designs at SS and
FF in both modes (func SS +20.9 / +12.2 ps, func FF +101.4 / +6.9 ps; the
ECO'd design +6.5 ps hold at FF), and the clock slew check at every corner
and mode of both tops (64.2 ps worst, against 80 ps). `scripts/make_signoff.sh`
counts 64 of its 64 steps passed (run record `signoff-10`). On `cma_top_1200`, setup at SS is +1.2 ps
(`eq_rdata[20]`) and hold +12.7 ps at FF, flat timing and the clock slew
check pass, and the script with `GRADE=1200` counts 37 of its 37 steps
passed (run record `grade-4`).

What stays open:

- The top's sinks spread over 132.1 ps at SS, because the restitched scan
  chains and the 80 ps clock-path limit added repeaters to its register tree.
- The flow reports the port registers' skew after its clock stage and its
  final stage but does not stop on it.
- The flow picks the port delays' reference register over SS and FF together
  and sign-off over one corner a session, so the two differ slightly on the
  top's ports: the flow's final stage read setup +20.4 ps at SS against
  sign-off's +20.9 ps (run record `signoff-10`). The stages before the timing
  ECO still read the constraints before any parasitics.
- The aimed reset of `reset_pass` holds at two MACs only. The spacing
  assertion is not checked at eight MACs, and the two lane-word assertions
  are absent where the update partition is a netlist or a mutant.
- Every figure through an SRAM is an estimate, because the SRAMs have only a
  typical view.
- The lane's closed database holds 20 wires joined on their own pins, which
  its ECO routed beside without a stop. The ECO'd lane's database file is not
  repeatable byte for byte, though its content is (run record `eco-2`).
- A top's sign-off run peaks at about 31 GB, so the top runs go one after
  the other.

## The spare tap words

A tap set takes words 0 to 14 of its region, so words 15, 31, 47 and 63 of
each tap bank belong to no set, though TAP_DATA reaches them (interface
specification, Registers). The bench `tb/cma_tb.sv` writes only one of
them, word 63 of branch 0, in the warm-start region, where no check parks
its lag sums. A fault that keeps the correlation unit's lag from the end of
one check into the next (the lag's clearing at a check's start,
`cma_update_correlation`, left out) makes every later check read lag 15
first, a spare word. With the spare words at the simulator's initial value a
later check only ends about 24 cycles later, which no run of that bench
times, and all 16 of its runs pass on the faulty RTL (run record
`spare-words-1`).

The spare-word bench `tb/cma_spare_tb.sv` fills the sixteen spare words
over TAP_DATA with a word that, read as a lag sum, lies about 250 times above
the singular threshold, and runs a case twice with no reset between the two
acquisitions. Both acquisitions must give the case's expected results, and
the spare words must read back unchanged. It runs the cases `warmstart` and
`singularlag`, which restarts and checks again within each acquisition. On
the faulty RTL, `singularlag`'s first acquisition ends with status
RESTART_LIMIT after 21 passes and 3 restarts, where the case converges after
15 passes and 1 restart, and `warmstart`'s second acquisition restarts where
the case has none. `tests/cases/spare_words/run.sh` runs the bench on the RTL
and on a copy with the fault (`lag_kept.patch`), must see the RTL pass and
the copy fail, and is a step of `make ci`; with `tie_above`, where the fault
changes no outcome, it fails.

The bench `tb/cma_tb.sv` is locked, so the spare-word bench is an
`[[extra_bench]]` of `cma_top` and `cma_update`. `signoff` counts such a
bench in its coverage and mutant checks but not at a release, where only the
design's own bench counts (`signoff help function`); its bench check and
its gate-level runs do not run it. With the new bench, `cma_update` gives
SIGNOFF PASS with 28 checks and the figures of `runs/signoff.csv`, and
`cma_top` passes lock, design, bench, coverage and mutants, with the draws
and survivors listed below; the top's whole run was not made again (run
record `spare-words-1`). The configurations of the ECO'd design (`cma_top_eco`, the
update partition on the patched sources) and of the 1.2 GHz grade do not
name it yet, and `make eco` does not run it on the patched sources.

## The 1.2 GHz grade

A second speed grade of the same engine, closed at 1.2 GHz (833 ps) at SS
as a drop-in for the same place on the chip (specification, The 1.2 GHz
grade). It is built and signed off by `make grade-1200` in its own tree
`build/1200/root`, where the released sources with the late change's
patches stand in for `rtl`, `tb`, `model` and `tests`, `flow/LEVEL` holds
the grade's files from `flow/1200/` over the released ones, and `build` is
the grade's own. Its configurations are `cma_lane_1200`, `cma_update_1200`
and `cma_top_1200`, each with its locked limits file; they run only in that
tree, and its build leaves the released build alone (run record
`grade-1`). Its top was laid out again with the five-bit restart count
and the capture unit's own clock tree, and is signed off (run records
`grade-2` to `grade-4`).

What the grade changes against release 1.0.1, each with its reason in the
specification and run record `grade-1`:

- The RTL is the released RTL with the late change's rounding and clamp
  (its RTL patch); no other RTL file differs. The released bench with the
  late change's test patch judges it.
- Constraints at 833 and 1,666 ps with every budget derived again: `smp_*`
  375 ps, `eq_*` 542 ps, AXI 667 ps, scan ports in `func` 334 ps, partition
  inputs 561 ps and outputs 617 ps (the partition's cells, the 30 ps
  port-skew limit and the OCV over its insertion, design review G2).
- Fixed-die partitions on the released outlines (G4); the floorplan check
  holds the outline and fails past 3 points of utilization growth.
- Scan flops may be resized in the layout stages, and the placement's setup
  repair runs up to two more rounds (the lane: -55.5 ps to +0.1 ps placed).
- The `eq_rdata` and `smp_data` capture registers are clocked 0 to 15 ps
  after the mean at SS (G1) and listed under `[[timing.offset]]`; at global
  route their hold is repaired to the ECO's 15 ps and no further.
- Both partitions take the timing ECO too; it repaired the update
  partition's one 1.7 ps setup miss on an output port. At the top the ECO
  repairs setup to a margin of 8 ps, because routing took 3 to 7 ps back
  from repairs made to zero on estimates (run records `grade-3`, `grade-4`).

### First full pass (run record `grade-1`)

Every level of the grade is laid out, routed, streamed to GDS and signed
off in the grade's tree. Figures are the sign-off runs of `grade-1`
(recorded in `runs/signoff.csv` under the grade's configuration names),
unless a script is named.

| Figure | Limit | `cma_lane_1200` | `cma_update_1200` | `cma_top_1200` |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 27 checks | PASS, 27 checks | FAIL, 27 passed, failed: slack (pending row) |
| Setup at SS, 833 ps | met | +4.8 ps (`cap_data_q[50]_reg` to `scan_out[2]`) | +2.1 ps (`tap_data[16]_reg` to `tap_data[16]`) | -4.6 ps (`eq_rdata[4]` to `u_eq_port.eq_rdata_q[4]_reg`), 7 endpoints, TNS -21.5 ps; flow -5.3 ps |
| Hold at FF | met | +4.9 ps | +9.3 ps | +13.3 ps (`cap_data[75]_reg/SI`) |
| Flat timing, both levels (setup / hold) | met at SS and FF in both modes | | | func SS -4.6 (TNS -21.5) / +15.6 ps, func FF +88.3 / +7.7 ps, shift SS +4,708.4 / +15.6 ps, shift FF +4,783.2 / +7.7 ps |
| Clock insertion, register skew, port registers at SS | ports within 5% of the period, 41.7 ps | 208 ps, 49.0 ps, 21.9 ps | 181 ps, 36.6 ps, 14.2 ps | 514 ps mean (471 to 607), sinks over 135.2 ps, ports 23.7 ps (flow, final layout) |
| Clock-path transition, every tree pin (`scripts/check_clock_slew.tcl`) | at most 80 ps at SS, TT and FF, both modes | 51.0 ps at SS | 45.1 ps at SS | 70.4 ps at SS (`spine_tap_u_lane2/A`) |
| Static IR drop | 1.0% a partition, 2.0% the top | 0.65% | 0.93% | 1.81% VDD, 1.79% VSS |
| Utilization before repair (`scripts/check_floorplan.tcl`) | released figure, at most +3 points | 51.8% (released 51.7%) | 55.5% (released 55.5%) | 33.4% (no target; the lane row sets the outline) |
| Die | the released outline | 125.55 x 83.70 um | 58.59 x 58.59 um | 537.84 x 268.92 um |
| SLVT share (`scripts/check_slvt.tcl`, final database) | at most 32% | 14.0% | 7.7% | 13.7% |
| Cells placed | | 31,139 | 11,012 | 12,382 of its own; logic cells of all levels 120,607 |
| Scan shift (`scripts/scan_shift.sh`) | every chain shifted through | 16 chains of 212 to 213, pass | 16 of 106, pass | 16 chains through every partition, pass |
| Four-state reset, tap latency | pass | | | pass, pass (the grade's RTL) |
| Pass cycles, load cycles | at most 15,880 and 1,024 | 14,996, 1,024 | 14,996, 1,024 | 14,996, 1,024 |
| Mutants caught, in control | | 29 of 30, 16 of 20 | 28 of 30, 18 of 20 | 28 of 30, 16 of 20 |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% |
| Power, workload | | 22.7 mW | 19.5 mW | 114.4 mW, partitions included |

`scripts/make_signoff.sh` with `GRADE=1200` counts 35 of its 37 steps
passed; `signoff_cma_top` and `flat_func_SS` fail on the same seven
`eq_rdata` endpoints, which stood in `signoff/pending` with their figure
at that pass.
On the ten worst port endpoints the flow, with the constraints read again
on the SPEF, reads 0.6 to 0.7 ps below sign-off (`scripts/flow_timing.tcl`).

What stays open on the grade:

- The top's setup margin is +1.2 ps at SS, on the `eq_rdata[20]` input's
  hold-buffer chain. Its `clk` port registers lie within 15.7 ps of their
  mean at SS, but G1's offset is still set on the clock stage's estimates,
  not on extracted parasitics, and the three `eq_rdata` groups behind the
  compare gate came 16.2 to 17.9 ps after the mean there, past G1's 15 ps
  (run record `grade-3`).
- The `scan_in` wires into lane 0 left 246 um unbuffered at global route
  (-44 ps there); the ECO closed them, and a trial shows that
  `repair_design -max_wire_length 100` closes them before routing.
- `make grade-1200` from a clean checkout was not run end to end in one
  go; the stages of this build add up to about 4.5 hours on the longest
  chain (run record `grade-1`).
- The lock is compared in the project's root, not in the grade's tree,
  where `signoff` finds no `../shared/lock` (N/A in the grade's runs).


## Release 1.0.1

Release 1.0.1 is release 1.0 with tests for the rules that three mutant
proofs rested on, a case of the late change that saturates the MAC's Q sums,
a timing ECO that reads its port delays as sign-off does and routes on its
first attempt, and one copy of the two ECO scripts' timing work. The RTL's
function, the partitions' layouts and the lane's ECO are those of 1.0. The
top's layout changed from its timing ECO on.

What changed since 1.0:

- The interface specification (Lane partition) states that a lane sends
  words only into a phase that takes them, so none between a reset and the
  first start, that the Q word of a sum follows its I word in the next
  cycle, and that symbols reach the error unit at least 8 cycles apart below
  eight MACs. RTL assertions check each (`lane_words_in_phase`,
  `lane_q_word_follows_i_word`, `error_symbols_eight_cycles_apart`), and each
  fails on a faulty copy. The synthesized netlists are byte-identical.
  `reset_pass` aims a reset between a filter phase's last symbol and its
  error word, which catches `y_valid` reset to 1 (run record
  `bench-checks-1`).
- The late change's cases add `gradient_saturated`, which holds the centre
  taps' I and Q sums at both bounds in every lane. The ECO'd lane's coverage
  is 100% of lines and branches (run record `eco-case-1`).
- The flow read the top's setup at +1.6 ps against sign-off's +21.4 ps,
  because the constraints count every port delay from the register nearest
  the mean clock arrival, and the flow chose it before any parasitics. The
  ECO rounds and the final stage now read the constraints again on the SPEF,
  and the flow reads +20.0 ps and hold +15.2 ps at FF against sign-off's
  +21.4 and +15.8 ps on the same endpoints. The last 1.4 and 0.6 ps come
  from the choice over SS and FF together (run records `timing-1`,
  `signoff-7`). On the lane both agree to 0.1 ps.
- The top ECO's first route stopped on a pin without access point, because
  a kept wire was joined on that pin at a gcell line. The round now routes
  such wires again (8 on the top), and routes on its first attempt. The
  fallback keeps only the reroute of the named cell's nets (run record
  `eco-2`). With the new reading the round adds 602 cells (5 more hold
  buffers, on `smp_data` inputs), and sign-off's hold at FF rose from +15.1
  to +15.8 ps.
- `flow/lib/eco_timing.tcl` holds the extraction and miss reports that both
  ECO scripts use. The lane ECO's result is unchanged (0 moved, 729 added,
  581 removed, 0 resized).

It is signed off in run record `signoff-7`: one `make signoff` on a clean
clone beside the working tree (commit `6c32032`, with the restarts listed
there), on the build folder of release 1.0, which rebuilt the stages whose
inputs changed and ran every sign-off run and own check again.

| Configuration | Sign-off run (signoff-7) | `signoff run --release` |
|---|---|---|
| `cma_lane` | PASS, 28 checks | PASS, 29 checks |
| `cma_update` | PASS, 28; on the patched sources PASS, 28 | PASS, 29 |
| `cma_top` | PASS, 29 | PASS, 30 checks |
| `cma_lane_eco` | PASS, 28 | PASS, 29 |
| `cma_top_eco` | PASS, 29 | PASS, 30 checks |

The lock was compared in the frozen runs, and nothing of release 1.0.1 was
pending. Flat timing across both levels passes on both
designs at SS and FF in both modes, as do the scan shift through every
chain, the four-state reset run, the tap latency check and the clock slew
check, and `scripts/make_signoff.sh` counts 64 steps passed and none failed.
The release run of every configuration passes, and release 1.0.1 is
complete.

What stayed open at this release is listed, as it stands now, under The
five-bit restart count above.

## Release 1.0

Release 1.0 is the engine with the late change to the lane's error term,
which is rounded to nearest and saturated at ±16,383 instead of truncated
(the specification's Error term), taken by ECO on the closed lane database.
The ECO moved none of the lane's 30,844 instances (the limit is 925), added
729 and removed 581, and left the top's netlist, placement, clock tree and
pins as they were. The picture above shows the ECO'd top.

It was signed off in run records `signoff-6` and `release-1`. One `make
signoff` on a clean clone beside the working tree (signoff-6, commit
`18a652e` with the restarts listed there) rebuilt every level to GDS, made
the ECO, and judged five configurations. Its one failure, the ECO'd top's
`levels`, was fixed, and in the same clone and build the steps that read the
fix ran again at `8310828` (release-1). `scripts/make_signoff.sh` then counts
64 steps passed and none failed. Every configuration gives SIGNOFF PASS, and
`signoff run --release` ran at every level of both designs, with the
figures compared with the record:

| Configuration | Sign-off run | `signoff run --release` |
|---|---|---|
| `cma_lane` | PASS, 28 checks (signoff-6) | PASS, 29 checks (signoff-6) |
| `cma_update` | PASS, 28 (signoff-6); on the patched sources PASS, 28 (release-1) | PASS, 29 (signoff-6) |
| `cma_top` | PASS, 29 (signoff-6) | PASS, 30 checks (release-1) |
| `cma_lane_eco` | PASS, 28 (signoff-6) | PASS, 29 (signoff-6) |
| `cma_top_eco` | PASS, 29 (release-1) | PASS, 30 checks (release-1) |

The lock was compared in the frozen runs. The ECO'd configurations run in
the tree under `build/eco/root`, where the patched sources stand in for the
frozen ones and no locked files lie beside it, so `lock` is not applicable
there. They include the same locked limits files. Nothing is pending
(`signoff/pending` is empty). Flat timing across both levels passes on both
designs at SS and FF in both modes, as do the scan shift through every
chain, the four-state reset run, the tap latency check and the clock slew
check (the table below).

Release 1.0.1 closes its open items on the mutant proofs, the ECO'd lane's
coverage, the flow's setup figure on the top and the ECO's pin access
fallback. The others stand in the list above.

## Targets and measured figures

The figures are those of the sign-off runs and own checks of run record
`signoff-10`, one `make signoff` on a clean checkout, and `runs/signoff.csv`
holds the sign-off runs' figures. A figure from another run names it. The
ECO'd design is the lane after the late change (`cma_lane_eco`) and the closed
top with it (`cma_top_eco`); the update partition is the same in both. Every
timing figure that involves an SRAM is an estimate, because the SRAMs have
only a typical view, which the constraints derate by 10% each way.

| Target | Specification | `cma_lane` | `cma_lane_eco` | `cma_update` | `cma_top` | `cma_top_eco` |
|---|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level and flat | PASS, 28 checks (`--release`: PASS, 29; signoff-7) | PASS, 28 (`--release`: PASS, 29; signoff-7) | PASS, 28 (`--release`: PASS, 29; signoff-7) | PASS, 29 (`--release`: PASS, 30 checks; signoff-9) | PASS, 29 (`--release`: PASS, 30 checks; signoff-9) |
| Setup at SS, 943 ps | met | +23.5 ps | +23.6 ps | +53.0 ps | +20.9 ps | +20.9 ps |
| Hold at FF | met | +6.9 ps | +6.5 ps | +8.3 ps | +13.5 ps (+13.7 at TT, +12.2 at SS) | +13.5 ps (+13.7 at TT, +12.2 at SS) |
| Flat timing, both levels (setup / hold) | met at SS and FF in both modes | | | | func SS +20.9 / +12.2 ps, func FF +101.4 / +6.9 ps, shift SS +4,642.8 / +12.2 ps, shift FF +4,759.5 / +6.9 ps | func SS +20.9 / +12.2 ps, func FF +101.4 / +6.5 ps, shift SS +4,642.8 / +12.2 ps, shift FF +4,759.5 / +6.5 ps |
| Clock latency, skew, port registers | ports within 30 ps of the mean | 204 ps, 48.7 ps, 27.0 ps | 204 ps, 49.1 ps, 26.9 ps | 181 ps, 27.4 ps, 12.2 ps | clk 510 ps at SS, sinks over 132.1 ps, ports 19.8 ps (axi_clk ports 7.6 ps) | clk 510 ps at SS, sinks over 132.1 ps, ports 19.8 ps (axi_clk ports 7.6 ps) |
| Clock-pin slew at TT | at most 60 ps | 31.1 ps | 31.1 ps | 20.0 ps | 30.6 ps | 30.6 ps |
| Clock-path transition, every tree pin (`scripts/check_clock_slew.tcl`) | at most 80 ps at SS, TT and FF, both modes | 46.8 ps at SS | 46.2 ps at SS | 49.7 ps at SS | 64.2 ps at SS | 64.2 ps at SS |
| Static IR drop | 1.0% a partition, 2.0% the top | 0.57% | 0.57% | 0.82% | 1.59% VDD, 1.57% VSS | 1.59% VDD, 1.57% VSS |
| Router markers, DRC beyond stock | 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| Cells placed | about 120,000 in all | 30,924 | 31,072 | 10,941 | 12,601 of its own; logic cells of all levels 119,975 | 12,601 of its own; logic cells of all levels 120,563 |
| Cells moved by the ECO | at most 3% of the lane's 30,844 cells (925) | | 0; 729 added, 581 removed, 0 resized, 1,806 nets rerouted | | | the top's netlist, placement, tree and pins unchanged (`frozen`) |
| SRAMs | 12 | 2 (256x64) | 2 | 4 (64x28) | 12 in all | 12 |
| SLVT share (`scripts/check_slvt.tcl`) | at most 32% | 8.7% | 8.8% | 7.7% | 6.9% | the top's own database |
| Outline (`scripts/check_floorplan.tcl`) | lane 1.5:1 at 52%, update square at 55%, top 2:1 | 125.55 x 83.70 um, 51.7% | the same, pins unchanged (`frozen`) | 58.59 x 58.59 um, 55.5% | 537.84 x 268.92 um, channels 10.0 um | the top's own database |
| Scan shift (`scripts/scan_shift.sh`) | 16 balanced chains a level, shifted through | 212 to 213 flops, pass | pass | 106 flops, pass | 16 chains of 1,050 to 1,051 stages through every partition, pass | pass |
| Four-state reset (`scripts/four_state.sh`) | no unknown control output through an acquisition | | | | pass, 206,200 clk cycles | pass, 206,200 clk cycles |
| Tap latency (`scripts/tap_latency.sh`) | 5 cycles, bank read to lane operand | | | | pass, 298,800 words | pass, 298,800 words |
| Pass cycles, load cycles | at most 30,720 / M + 520 = 15,880, and 1,024 | 14,996, 1,024 | 14,996, 1,024 | 14,996, 1,024 | 14,996, 1,024 | 14,996, 1,024 |
| Power, workload | | 19.9 mW | 19.9 mW | 17.3 mW | 100.7 mW, partitions included | 100.7 mW, partitions included |
| Coverage | 90% of lines and branches | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants caught | 26 of 30, 14 of 20 in control | 29, 16 | 29, 16 | 28, 18 | 28, 16 | 28, 16 |

## Mutant survivors

The survivors of the sign-off draws (default seed) are settled by proofs of
`tests/mutants/mutant_proof.py` (`make mutant-proofs`, run records
`mutants-3` to `mutants-5`), each set of properties with a control that must
fail, or by simulation (`mutants-2`). Where a proof rests on a rule of the
inputs, the rule is stated in the interface specification or the
acquisition engine specification, and the last column names what checks it
in every bench run.

| Survivor | Draw | Settled by | Rule it rests on | Checked by |
|---|---|---|---|---|
| `sum_i[16]` stuck at 1 | update, all 29 | `update_lag_i_bit16` | the Q word of a sum comes in the cycle after its I word | RTL assertion `lane_q_word_follows_i_word` (update partition) |
| `late_load` on every part | lane, ctl 91 | `lane_error_late_load` | symbols reach the error unit at least 8 cycles apart | RTL assertion `error_symbols_eight_cycles_apart` (lane) |
| `u_lane3.phase[0]` stuck at 1 | top, ctl 100 | `lane_statistics_send`, `lane3_sums_in_filter` | the lanes send in the same cycles | RTL assertion `lanes_in_lockstep` (update partition) |
| `fill_d1` stuck at 1 | lane, ctl 94 | `lane_fill_d1_stuck` | phase order, capture rule, tap order, first tap word | first tap word: proofs `update_first_tap_word`, `top_first_tap_word`; the others are taken from the specifications |
| `fetch_slot[0]` inverted | lane, all 22 | `lane_fetch_order` | as `fill_d1` | as `fill_d1` |
| `u_stats.clear` stuck at 0 | lane, ctl 97 | `lane_stats_clear` | phase order | taken from the specification |
| `!second` stuck at 1 | update, all 0 | `update_stream_second_read` | the update partition's interface rules | RTL assertions `no_start_while_busy`, `no_tap_access_while_busy`; word counts from the specification |
| `sum_i` loaded on every word | update, ctl 92 | `update_lag_i_every_cycle` | as `!second` | as `!second` |
| `tap_idx` loaded in every cycle | update, ctl 93 | `update_tap_idx_idle` at the top | none beyond functional mode | |
| `best_valid` reset to 1 | top, ctl 97 | `update_best_valid_reset` at the top | none beyond functional mode | |
| `power_y_load` on every word | top, ctl 107 | `update_power_y_every_word` | interface rules and phase order | as `!second`; phase order from the specification |
| `u_lane0.sweep[3]` inverted | top, ctl 109 | `lane_sweep_bit3_idle` | none | |
| `u_norm.table_load` stuck at 1, `u_update.last_e0` inverted | top, all 7 and 27 | simulation (`mutants-2`) | | |
| `error_addr == LAST_SYMBOL` inverted for `last_write` | lane, ctl 109 | simulation (`mutants-2`) | | |

`y_valid` reset to 1 (lane, all 19) no longer survives: `reset_pass` aims a
reset between a filter phase's last symbol and its error word, and the RTL
assertion `lane_words_in_phase` (a lane sends words only into a phase that
takes them) catches the mutant (run record `bench-checks-1`). The two
lane-word assertions sit at the update partition's pin registers, so they
are absent where the update partition is a netlist or a mutant, and the
spacing assertion is absent where the lane is.

## RTL freeze

The RTL is frozen from commit `5e2be28`, after the first sign-off runs of the
partitions, whose gate-level runs called for its last changes (run record
`signoff-1`). The specification's Floorplan section gives each level's die
and core from the frozen netlist: lane 125.550 x 83.700 um (core 122.850 x
81.000), update partition 58.590 x 58.590 um (core 55.890 x 55.890), top
537.840 x 268.920 um (core 532.440 x 263.520). From here on an RTL change
needs a reason from a report, a review or a failing test.

One change has been made since, on a failing bench case: RESTART_COUNT is
held in five bits, so it reads 16 after a stop at RESTART_LIMIT 15 (commit
`344ed06`, run record `restart-count-1`). It changes only the top's own
logic (sequencer and register file), and the partitions' RTL is as frozen.

## Using it

| Command | Result |
|---|---|
| `make` | every level to GDS, and the hand-off views |
| `make views` | every level's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode and closed database in `build/views/` |
| `make pin-budgets` | the partitions' pin orders and budgets in `doc/pins/` |
| `make eco` | the late change's patches applied to a copy of the sources in `build/eco/src`, and the bench run there |
| `make eco-lane`, `eco-layout` | the late change as a layout ECO on the closed lane, and the top's GDS with the ECO'd lane |
| `make eco-signoff-lane`, `eco-signoff-top` | `signoff` on the ECO'd lane and on the top with it, in the tree `build/eco/root` where the patched sources stand in |
| `make mutant-proofs` | the proofs that the surviving mutants are equivalent |
| `make grade-1200` | the 1.2 GHz grade: every level to GDS in its tree `build/1200/root`, then `signoff` on `cma_lane_1200`, `cma_update_1200` and `cma_top_1200` and the project's own checks on the grade (`scripts/make_signoff.sh` with `GRADE=1200`) |
| `make grade-1200-TARGET` | any target of this Makefile in the grade's tree, for example `grade-1200-build/cma_lane/3_place.odb` or `grade-1200-route-pictures` |
| `make signoff` | the same from a clean checkout with the late change's ECO, then `signoff` on `cma_lane`, `cma_update`, `cma_top`, `cma_lane_eco` and `cma_top_eco`, and the project's own checks on both designs (`scripts/make_signoff.sh`) |
| `make ci` | the test command: sign-off of the sources, coverage and mutants at every level, the spare-word bench on the RTL and on its fault, the lane through global placement with its floorplan checks, and the early sign-off runs, for release 1.0.1 and for the 1.2 GHz grade |
| `make scan-shift`, `four-state`, `tap-latency` | the scan shift simulation of every level, the four-state reset simulation and the tap latency check |
| `make check-layout`, `check-negatives` | the floorplan, layer and SLVT checks on the final databases, and the faulty copies that each must fail |
| `make pictures`, `route-pictures`, `map-pictures` | the layout pictures in `runs/`, and the floorplan maps of the closed and the ECO'd top |
| `make stage-times` | the runtime and peak memory of every stage that the build ran (`scripts/stage_times.py`) |
| `make lane-sizes`, `macs-sweep` | the lane synthesized at 2, 4 and 8 MACs, and the workload's pass length at each |
| `DESIGN=cma_top BUILD_DIR=build/cma_top openroad -exit scripts/flow_timing.tcl` | the flow's timing of a level's final database beside sign-off's, endpoint by endpoint, with the constraints as loaded and read again on the SPEF (`TIMING_CHECK=hold` for hold at FF) |
| `python3 model/make_cases.py` | the bench's cases in `tests/cases/`, from the reference model |
| `python3 model/check_model.py` | the reference model's self-check |

`build/` holds every result and is not committed; make it a link to a large
disk. The flow needs the installed OpenROAD, Yosys (with `read_slang`),
OpenSTA, Verilator, Icarus Verilog, KLayout and its Python module
(`$PYTHON_EXE`), the OpenROAD flow scripts' ASAP7 platform in `$FLOW_HOME`,
and the sign-off command `signoff`, which judges every level; only its
SIGNOFF PASS signs the design off. The partitions run at 4 threads and the
top at 8, as does each top sign-off run (`SIGNOFF_THREADS_TOP`). A top's
sign-off run peaks at about 31 GB, so the two tops are signed off one after
the other. The thread count is part of every stage's stamp, because the router's result
depends on it. A stage reruns when the content of one of its
inputs changes.

The project's own checks cover what `signoff` does not judge:

| Check | Script | Fails on purpose in |
|---|---|---|
| flat timing of both levels, both modes, SS and FF | `scripts/flat_timing.tcl` | `signoff-1` (a lane copy without parasitics) |
| scan shift through every chain of every level | `scripts/scan_shift.sh` | `runs/scan-1.rst` |
| four-state reset through a whole acquisition | `scripts/four_state.sh` | `runs/four-state-1.rst` |
| tap latency, bank read to lane operand | `scripts/tap_latency.sh` | `runs/tap-latency-1.rst` |
| outline, utilization, macros, pins, scan, layers | `scripts/check_floorplan.tcl` | `runs/checks-1.rst` |
| SLVT share | `scripts/check_slvt.tcl` | `runs/checks-1.rst` |
| clock-path transition at every tree pin, SS, TT and FF, both modes | `scripts/check_clock_slew.tcl` | `tests/cases/clock_slew/run.sh` |
| flat timing's reading of the constraints against the top's own run | `scripts/flat_timing.tcl` | `tests/cases/flat_timing/run.sh` |
| hand-off views of every level | `scripts/check_views.sh` | `tests/cases/views/run.sh` |
| partition pin orders and budgets | `scripts/pin_budgets.tcl` | `tests/cases/pin_budgets/run.sh` |
| equivalence of the surviving mutants | `tests/mutants/mutant_proof.py` | a control proof for each set of properties |
| the spare-word bench on the RTL and on the fault it is written for | `tests/cases/spare_words/run.sh` | `runs/spare-words-1.rst` (the case `tie_above`) |

Every level's constraints limit clock-path transitions to 80 ps
(`set_max_transition -clock_path`, derived in the specification). OpenSTA
does not apply that limit to propagated clocks in sign-off's slew check, so
the project's clock slew check reads every tree pin on the final layout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, with the SRAM, clock gate and synchronizer wrappers |
| `sim/` | simulation models of the SRAM macros and of the kit's clock gate |
| `model/` | the bit-exact reference model and the case generator |
| `tb/` | the self-checking top-level bench, and the spare-word bench |
| `tests/` | the bench's cases (`tests/cases/`, from the case generator), the benches of the own checks and the faulty inputs of the layout checks |
| `flow/` | the Tcl flow, with setup, floorplan, constraints and the top's clock spine |
| `scripts/` | the project's own checks, the bump feed points and the picture generator |
| `signoff/` | sign-off configurations, the locked limits and the open items (`signoff/pending`) |
| `eco/` | the late change as patches to the frozen RTL and tests, and the scripts that apply them and run the bench on the copy |
| `doc/` | the specification, the interface specification, integration notes and the design review |
| `runs/` | the table of runs, run records, the sign-off figures and layout pictures |
