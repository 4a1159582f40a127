# graciosa-cma

The blind constant-modulus acquisition engine of one line interface of a
coherent optical DSP. It captures a 2,048-sample T/2-spaced snapshot of both
polarizations, runs batch CMA on it through a 2x2 butterfly of 15-tap complex
FIRs, checks the two outputs for a singular lock, and writes the converged
taps into the main equalizer's tap bank. It is built in ASAP7 at 1.06 GHz as
two levels: four lane partitions (`cma_lane`) and one update partition
(`cma_update`) placed in the top (`cma_top`), with 12 SRAMs in all.

![cma_top after routing](runs/cma_top_route.png)

The design is **not signed off**. The current flow (restitched top chains,
80 ps clock-path limit, new tree repairs) was run as one `make signoff` on a
clean clone (run record `signoff-5`, built from commit `b7638da`). Both
partitions give SIGNOFF PASS there, 28 checks each with the lock and the
locked die-area goals, and pass every own check. The top was routed to 0
markers, but its first timing ECO round stopped with 163 router markers
after the router found no access point on a pin beside the new cells, so the
top has no final layout, sign-off run or flat timing from this flow yet. The
ECO now pads the cells that it places, routes in a fresh child session, and
moves a blocked cell a site from its neighbours before routing again. On
that build's routed database the round then routed to 0 markers with no
miss left (setup +2.0 ps at SS, hold +7.5 ps at FF on its own extraction,
run record `top-7`). On that trial's final database, sign-off's equivalence,
RTL comparison, slack and clock checks pass (setup +21.8 ps, hold +14.6 ps),
and its electrical check failed only on the fanout of the leaf that all 16
lockup latches had been hung on, which the clock stage now gives a leaf of
their own. A whole sign-off of the top on the current flow has not run yet. The late
change (rounded error) was applied as a layout ECO to the closed lane: 729
cells added, 581 removed, none moved, and `cma_lane_eco` gives SIGNOFF PASS
(run record `eco-1`); the top with the ECO'd lane is not signed off. The figures of
the top below are those of top-6, the last top signed off (SIGNOFF OPEN, with
the scan rewiring at the partitions' pins as its only open items), which the
restitched chains replace.

## Targets and measured figures

Figures come from the sign-off runs named in the last column (`signoff run
signoff/NAME.toml`, recorded in `runs/signoff.csv`) unless another run is
named. Every timing figure that involves an SRAM is an estimate, because the
SRAMs have only a typical view, which the constraints derate by 10% each way.

| Target | Specification | `cma_lane` | `cma_update` | `cma_top` | Run |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level and flat | PASS (28 checks) | PASS (28 checks) | top-6: OPEN (26 passed; equivalence and RTL comparison open on the scan rewiring); not yet run on the current flow | `signoff-5`, `top-6` |
| Setup at SS, 943 ps | met | +23.5 ps | +53.0 ps | top-6: +22.6 ps | `signoff-5`, `top-6` |
| Hold at FF | met | +6.9 ps | +8.3 ps | top-6: +14.3 ps (+13.0 ps at TT, +15.3 ps at SS) | `signoff-5`, `top-6` |
| Flat timing, both levels | met at SS and FF | | | top-6 with the current script: func SS +22.3 / +15.3 ps, func FF +104.6 / +2.1 ps, shift SS +4,467.6 / +15.3 ps, shift FF +4,699.8 / +2.1 ps (setup / hold); not yet run on the current flow | `top-6`, `scripts/flat_timing.tcl` |
| Clock latency, skew | port registers within 30 ps of the mean | 204 ps, 48.7 ps, ports 27.0 ps | 181 ps, 27.4 ps, ports 12.2 ps | top-6: 469 ps at SS through the spine, spread 78.2 ps, ports 18.5 ps (flow report); current tree at its clock stage: 565 ps, spread 155.5 ps, ports 10.2 ps (estimates) | `signoff-5`, `top-6` |
| Clock-pin slew at TT | at most 60 ps | 31.1 ps | 20.0 ps | top-6: 29.1 ps | `signoff-5`, `top-6` |
| Clock-path transition, every tree pin | at most 80 ps at SS, TT and FF, both modes | 46.8 ps at SS | 49.7 ps at SS | top-6: 153.4 ps at SS (20 pins over); current tree 68.1 ps at global route (estimates) | `signoff-5`, `trees-1`, `scripts/check_clock_slew.tcl` |
| Static IR drop | 1.0% a partition, 2.0% the top | 0.57% | 0.82% | top-6: 1.58% VDD, 1.56% VSS | `signoff-5`, `top-6` |
| Router markers, DRC beyond stock | 0 | 0, 0 | 0, 0 | 0, 0 | `signoff-1`, `top-6` |
| Cells placed | about 120,000 in all | 30,924 | 10,941 | about 10,400 of its own, taps and fill aside (top-6 flow report) | `signoff-5` |
| SRAMs | 12 | 2 (256x64) | 4 (64x28) | 12 in all | |
| SLVT share | at most 32% | 8.8% | 7.7% | 11.6% | `checks-1`, `top-6`, `scripts/check_slvt.tcl` |
| Outline | lane 1.5:1 at 52%, update square at 55%, top 2:1 | 125.55 x 83.70 um, 51.7% | 58.59 x 58.59 um, 55.5% | 537.84 x 268.92 um | `scripts/check_floorplan.tcl` |
| Channels | at most 12 um | | | 10.0 um between lanes, 10.0 um above the update partition | `scripts/check_floorplan.tcl` |
| Scan | 16 balanced chains a level, shifted through | 212 to 213 flops, pass | 106 flops, pass | top-6: 16 chains through every partition, 1,050 to 1,051 flops, shift passes; the restitched chains have not been shifted on a final layout yet | `signoff-5`, `top-6`, `scripts/scan_shift.sh` |
| Four-state reset | no unknown control output through an acquisition | | | pass, 206,200 clk cycles | `four-state-1` |
| Tap latency | 5 cycles, bank read to lane operand | | | pass, 298,800 words | `tap-latency-1` |
| Pass cycles | at most 30,720 / M + 520 = 15,880 | | | 14,996 | bench `workload` |
| Load cycles | 1,024 | | | 1,024 | bench `workload` |
| Power, workload | | 19.9 mW | 17.3 mW | top-6: 100.2 mW, partitions included | `signoff-5`, `top-6` |
| Coverage | 90% of lines and branches | 100%, 100% | 100%, 100% | 100%, 100% | `coverage-1` |
| Mutants caught | 26 of 30, 14 of 20 in control | 28, 14 (16 with the bench of mutants-3) | 28, 18 | 28, 16 | `signoff-5`, `mutants-3` |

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
| `make` | every level to GDS, and the hand-off views |
| `make views` | every level's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode and closed database in `build/views/` |
| `make pin-budgets` | the partitions' pin orders and budgets in `doc/pins/` |
| `make eco` | the late change's patches applied to a copy of the sources in `build/eco/src`, and the bench run there |
| `make eco-lane`, `eco-layout` | the late change as a layout ECO on the closed lane, and the top's GDS with the ECO'd lane |
| `make eco-signoff-lane`, `eco-signoff-top` | `signoff` on the ECO'd lane and on the top with it, in the tree `build/eco/root` where the patched sources stand in |
| `make mutant-proofs` | the proofs that the surviving mutants are equivalent |
| `make signoff` | the same from a clean checkout with the late change's ECO, then `signoff` on `cma_lane`, `cma_update`, `cma_top`, `cma_lane_eco` and `cma_top_eco`, and the project's own checks on both designs (`scripts/make_signoff.sh`) |
| `make ci` | the test command: sign-off of the sources, coverage and mutants at every level, the lane through global placement with its floorplan checks, and the early sign-off runs |
| `make scan-shift`, `four-state`, `tap-latency` | the scan shift simulation of every level, the four-state reset simulation and the tap latency check |
| `make check-layout`, `check-negatives` | the floorplan, layer and SLVT checks on the final databases, and the faulty copies that each must fail |
| `make pictures`, `route-pictures`, `map-pictures` | the layout pictures in `runs/`, and the floorplan maps of the closed and the ECO'd top |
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
| `tb/` | the self-checking top-level bench |
| `tests/` | the bench's cases (`tests/cases/`, from the case generator), the benches of the own checks and the faulty inputs of the layout checks |
| `flow/` | the Tcl flow, with setup, floorplan, constraints and the top's clock spine |
| `scripts/` | the project's own checks, the bump feed points and the picture generator |
| `signoff/` | sign-off configurations, the locked limits and the open items (`signoff/pending`) |
| `doc/` | the specification, the interface specification, integration notes and the design review |
| `runs/` | the table of runs, run records, the sign-off figures and layout pictures |
