# graciosa-cma

The blind constant-modulus acquisition engine of one line interface of a
coherent optical DSP. It captures a 2,048-sample T/2-spaced snapshot of both
polarizations, runs batch CMA on it through a 2x2 butterfly of 15-tap complex
FIRs, checks the two outputs for a singular lock, and writes the converged
taps into the main equalizer's tap bank. It is built in ASAP7 at 1.06 GHz as
two levels: four lane partitions (`cma_lane`) and one update partition
(`cma_update`) placed in the top (`cma_top`), with 12 SRAMs in all.

![cma_top after routing](runs/cma_top_route.png)

The design is **not signed off**. Both partitions are: `cma_lane` and
`cma_update` each give SIGNOFF PASS on their routed layouts (run records
`signoff-1` and `stages-1`; the runs were repeated on a clean rebuild, with
the same result). The top (build top-6, run record `top-6`) is routed to 0
router markers and closed by two rounds of timing ECO on extracted
parasitics (`flow/lib/eco.tcl`), which repair hold on the links into the
partitions with 10 ps more than elsewhere, since flat timing reads them
worse than the partitions' views. Flat timing across both levels passes in
both modes at SS and FF (worst hold +2.1 ps, inside the lanes), and the
scan shift simulation passes through all 16 chains. The top's sign-off run
on the clean rebuild (`make signoff`, run record `top-6`) ends in SIGNOFF OPEN:
26 checks pass, the drop among them (1.58% on VDD, 1.56% on VSS against the
top's 2.0% share), and only the tool rows for equivalence and the RTL
comparison stay open, since a scan rewiring at the partitions' pins cannot
be declared to the command. That `make signoff` rebuilt every level from
a clean clone, with the same final reports as the build it was compared
with, and passed 18 of its 19 steps; the tap latency check failed on a
folder that only earlier runs had made, and passes alone on that clone
since its fix (run record `stages-1`). Every open item stands in
`signoff/pending` with its figure.

## Targets and measured figures

Figures come from the sign-off runs named in the last column (`signoff run
signoff/NAME.toml`, recorded in `runs/signoff.csv`) unless another run is
named. Every timing figure that involves an SRAM is an estimate, because the
SRAMs have only a typical view, which the constraints derate by 10% each way.

| Target | Specification | `cma_lane` | `cma_update` | `cma_top` | Run |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level and flat | PASS (27 checks; 26 on the clean clone, where the lock has nothing to compare) | PASS (27 checks; 26 on the clean clone) | OPEN (26 passed); open: equivalence, RTL comparison (tool rows) | `signoff-1`, `top-6` |
| Setup at SS, 943 ps | met | +22.3 ps | +53.0 ps | +22.6 ps | `signoff-1`, `top-6` |
| Hold at FF | met | +2.1 ps | +8.3 ps | +14.3 ps (+13.0 ps at TT, +15.3 ps at SS) | `signoff-1`, `top-6` |
| Flat timing, both levels | met at SS and FF | | | func SS +22.3 / +15.3 ps, func FF +104.6 / +2.1 ps, shift SS +4,471.9 / +19.2 ps, shift FF +4,701.8 / +2.1 ps (setup / hold; top-5 missed hold at FF by 3.4 ps) | `top-6` |
| Clock latency, skew | port registers within 30 ps of the mean | 203 ps, 46.6 ps, ports 26.1 ps | 181 ps, 27.4 ps, ports 12.2 ps | 469 ps at SS through the spine, spread 78.2 ps, ports 18.5 ps (flow report) | `signoff-1`, `top-6` |
| Clock-pin slew at TT | at most 60 ps | 30.1 ps | 20.0 ps | 29.1 ps | `signoff-1`, `top-6` |
| Static IR drop | 1.0% a partition, 2.0% the top | 0.57% | 0.82% | 1.58% VDD, 1.56% VSS (2.89% and 3.99% on top-3) | `signoff-1`, `top-6` |
| Router markers, DRC beyond stock | 0 | 0, 0 | 0, 0 | 0, 0 | `signoff-1`, `top-6` |
| Cells placed | about 120,000 in all | 30,844 | 10,941 | about 10,400 of its own, taps and fill aside (flow report) | `signoff-1` |
| SRAMs | 12 | 2 (256x64) | 4 (64x28) | 12 in all | |
| SLVT share | at most 32% | 8.8% | 7.7% | 11.6% | `checks-1`, `top-6`, `scripts/check_slvt.tcl` |
| Outline | lane 1.5:1 at 52%, update square at 55%, top 2:1 | 125.55 x 83.70 um, 51.7% | 58.59 x 58.59 um, 55.5% | 537.84 x 268.92 um | `scripts/check_floorplan.tcl` |
| Channels | at most 12 um | | | 10.0 um between lanes, 10.0 um above the update partition | `scripts/check_floorplan.tcl` |
| Scan | 16 balanced chains a level, shifted through | 212 to 213 flops, pass | 106 flops, pass | 16 chains through every partition, 1,050 to 1,051 flops, shift passes | `scan-1`, `top-6`, `scripts/scan_shift.sh` |
| Four-state reset | no unknown control output through an acquisition | | | pass, 206,200 clk cycles | `four-state-1` |
| Tap latency | 5 cycles, bank read to lane operand | | | pass, 298,800 words | `tap-latency-1` |
| Pass cycles | at most 30,720 / M + 520 = 15,880 | | | 14,996 | bench `workload` |
| Load cycles | 1,024 | | | 1,024 | bench `workload` |
| Power, workload | | 19.9 mW | 17.3 mW | 100.2 mW, partitions included | `signoff-1`, `top-6` |
| Coverage | 90% of lines and branches | 100%, 100% | 100%, 100% | 100%, 100% | `coverage-1` |
| Mutants caught | 26 of 30, 14 of 20 in control | 28, 15 | 28, 18 | 28, 16 | `mutants-2` |

## RTL freeze

The RTL is frozen from commit `5e2be28`, after the first sign-off runs of the
partitions, whose gate-level runs called for its last changes (run record
`signoff-1`). The specification's Floorplan section gives each level's die
and core from the frozen netlist: lane 125.550 x 83.700 um (core 122.850 x
81.000), update partition 58.590 x 58.590 um (core 55.890 x 55.890), top
537.840 x 268.920 um (core 532.440 x 263.520). From here on an RTL change
needs a reason from a report, a review or a failing test.

## Using it

| Command | Result |
|---|---|
| `make` | every level to GDS, and the partitions' abstract views |
| `make signoff` | the same from a clean checkout, then `signoff` at every level and the project's own checks (`scripts/make_signoff.sh`) |
| `make ci` | the test command: sign-off of the sources, coverage and mutants at every level, the lane through global placement with its floorplan checks, and the early sign-off runs |
| `make scan-shift`, `four-state`, `tap-latency` | the scan shift simulation of every level, the four-state reset simulation and the tap latency check |
| `make check-layout`, `check-negatives` | the floorplan, layer and SLVT checks on the final databases, and the faulty copies that each must fail |
| `make pictures`, `route-pictures` | the layout pictures in `runs/` |
| `make stage-times` | the runtime and peak memory of every stage that the build ran (`scripts/stage_times.py`) |
| `make lane-sizes`, `macs-sweep` | the lane synthesized at 2, 4 and 8 MACs, and the workload's pass length at each |
| `python3 model/make_cases.py` | the bench's cases in `tests/cases/`, from the reference model |
| `python3 model/check_model.py` | the reference model's self-check |

`build/` holds every result and is not committed; make it a link to a large
disk. The flow needs the installed OpenROAD, Yosys (with `read_slang`),
OpenSTA, Verilator, Icarus Verilog, KLayout and its Python module
(`$PYTHON_EXE`), the OpenROAD flow scripts' ASAP7 platform in `$FLOW_HOME`,
and the sign-off command `signoff`, which judges every level; only its
SIGNOFF PASS signs the design off. The partitions run at 4 threads and the
top at 8; the thread count is part of every stage's stamp, because the
router's result depends on it. A stage reruns when the content of one of its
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

No constraint sets a clock slew limit of its own, so the clock slew is held
only by sign-off's own limit (60 ps at TT).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, with the SRAM, clock gate and synchronizer wrappers |
| `sim/` | simulation models of the SRAM macros and of the kit's clock gate |
| `model/` | the bit-exact reference model and the case generator |
| `tb/` | the self-checking top-level bench |
| `tests/` | the bench's cases (`tests/cases/`, from the case generator), the benches of the own checks and the faulty inputs of the layout checks |
| `flow/` | the Tcl flow, with setup, floorplan, constraints and the top's clock spine |
| `scripts/` | the project's own checks, the bump feed points and the picture generator |
| `signoff/` | sign-off configurations, the locked limits and the open items (`signoff/pending`) |
| `doc/` | the specification, the interface specification, integration notes and the design review |
| `runs/` | the table of runs, run records, the sign-off figures and layout pictures |
