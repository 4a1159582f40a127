# graciosa-cma

The blind constant-modulus acquisition engine of one line interface of a
coherent optical DSP. It captures a 2,048-sample T/2-spaced snapshot of both
polarizations, runs batch CMA on it through a 2x2 butterfly of 15-tap complex
FIRs, checks the two outputs for a singular lock, and writes the converged
taps into the main equalizer's tap bank. It is built in ASAP7 at 1.06 GHz as
two levels: four lane partitions (`cma_lane`) and one update partition
(`cma_update`) placed in the top (`cma_top`), with 12 SRAMs in all.

![cma_top after placement](runs/cma_top_place.png)

The design is **not signed off**. It is at its trial netlist: every level is
synthesized and placed at full size on its designed floorplan; clock trees,
routing, GDS and the sign-off runs of the layout are the next work.

## Targets and measured figures

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS | 943 ps | placed WNS: lane +5.7 ps, update +33.1 ps, top +3.3 ps (ideal clocks) | `place-1` |
| Hold at FF | met | not yet measured after a clock tree | |
| Cells placed | about 120,000 | 129,239: 4 x 28,044 (lane), 9,277 (update), 7,786 (top), taps aside | `place-1` |
| SRAMs | 12 | 12 (8 x 256x64, 4 x 64x28) | `place-1` |
| MACs per lane | 2 to 8, nearest 22,000 lane cells | 2 (lane 21,717 cells at first synthesis) | `synth-1` |
| Pass cycles | at most 30,720 / M + 520 = 15,880 | 14,996 | bench `workload` |
| Load cycles | 1,024 | 1,024 | bench `workload` |
| SLVT share | at most 32% | lane 10.4%, update 9.0%, top 8.0% | `place-1` |
| Lane outline | 1.5:1 at 52% | 123.12 x 82.08 um at 51.7% | `place-1` |
| Update outline | square at 55% | 58.32 x 58.32 um at 55.7% | `place-1` |
| Top outline | 2:1 | 528.12 x 264.06 um | `place-1` |
| Channels | at most 12 um | 10.04 um between lanes, 10.26 um above the update partition | `place-1` |
| Static IR drop | 3% per rail (top 2.0%, partitions 1.0%) | not yet measured | |
| Tap latency | 5 cycles | 5, held by assertions at each level | bench, all runs |
| Sign-off | SIGNOFF PASS at every level and flat | lock, design, bench and mutants pass at every level; the layout, timing and deck checks have not run | `make ci` |

Figures that rest on the SRAM timing views are estimates, because the SRAMs
have only a typical view.

## Using it

| Command | Result |
|---|---|
| `make` | every level through placement, and the partitions' abstract views |
| `make ci` | the test command: sign-off of the sources at every level, the lane through global placement with its floorplan check, and the early sign-off runs |
| `make lane-sizes` | the lane synthesized at 2, 4 and 8 MACs |
| `make pictures` | the layout pictures in `runs/` |
| `python3 model/make_cases.py` | the bench's cases in `tests/cases/`, from the reference model |
| `python3 model/check_model.py` | the reference model's self-check |

`build/` holds every result and is not committed; make it a link to a large
disk. The flow needs the installed OpenROAD, Yosys (with `read_slang`),
Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), the
OpenROAD flow scripts' ASAP7 platform in `$FLOW_HOME`, and the sign-off
command `signoff`, which judges every level; only its SIGNOFF PASS signs the
design off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, with the SRAM, clock gate and synchronizer wrappers |
| `sim/` | simulation models of the SRAM macros and of the kit's clock gate |
| `model/` | the bit-exact reference model and the case generator |
| `tb/` | the self-checking top-level bench |
| `tests/cases/` | the bench's cases, written by the case generator |
| `flow/` | the Tcl flow, with setup, floorplan and constraints for each level |
| `scripts/` | the project's own checks and the picture generator |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | the specification, the interface specification, integration notes and the design review |
| `runs/` | the table of runs, run records and layout pictures |
