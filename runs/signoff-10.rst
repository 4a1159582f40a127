signoff-10: make signoff on a clean checkout, the five-bit restart count
========================================================================

The tops laid out again for the five-bit RESTART_COUNT (run record
signoff-9) had each sign-off run and own check started by hand in the
working build. This run is one ``make signoff`` on a clean checkout of
commit ``c14181d``, as the requirements define sign-off: every level from
its RTL to GDS, the late change's ECO on the closed lane, ``signoff`` on
``cma_lane``, ``cma_update``, ``cma_top``, ``cma_lane_eco`` and
``cma_top_eco``, and the project's own checks on both designs.

How the run went
----------------

The checkout was cloned beside the working tree, so that ``signoff``
compares the lock, and its ``build`` was a link to an empty folder on a
machine that held no build of any earlier run. ``make -j4 signoff``
started at 01:23 and ran through once, with no restart and no step run by
hand. The partitions ran at 4 threads, the top's stages and its two
sign-off runs at 8. Each top's sign-off run waited for 32 GB of free
memory, so the two ran one after the other; the most memory in use on the
machine, read once a minute, was 33.2 GB, during the ECO'd top's run.

The stage times, as ``python3 scripts/stage_times.py build`` printed them
(the partitions side by side, then the top beside the lane's ECO and the
partitions' sign-off runs):

========== ============= ======== =========
Level      Stage         Time (s) Peak (GB)
========== ============= ======== =========
cma_lane   5_2_route     2,778    10.0
cma_lane   all stages    3,455
cma_update 5_2_route     1,350    6.4
cma_update all stages    1,607
cma_top    2_floorplan   302      3.8
cma_top    4_cts         496      4.3
cma_top    5_1_grt       776      4.9
cma_top    5_2_route     1,484    20.1
cma_top    5_3_eco       1,901    19.2
cma_top    5_4_eco       26       0.8
cma_top    6_final       796      12.2
cma_top    all stages    6,282
========== ============= ======== =========

The lane's ECO (``cma_lane_eco`` ``6_final``) took 2,435 s and 10.9 GB.
The top's sign-off run took 4,873 s and the ECO'd top's 5,005 s.

The layouts
-----------

Every stage gave the figures of the runs that made the released layouts.
The lane's ECO moved none of the lane's instances, added 729, removed 581
and resized none, and routed 968 nets again, as in run record eco-1. At
the top, the clock stage's spine ended on the balance of signoff-9::

    spine round 18: partitions u_lane0 573.9, u_lane1 573.5, u_lane2 572.1, u_lane3 571.7, u_update 578.3, registers 569.2, axi_clk 566.7 ps
    spine round 18: clk_root_u_capture 561.0 ps

============== ================================================================
Top stage      Flow's figures after the stage
============== ================================================================
clock tree     setup +24.3 ps at SS, hold +9.1 ps at FF, ports 13.4 ps
global route   setup -6.6 ps (TNS -21.1 ps), hold +23.2 ps
ECO round 1    284 cells added or resized, 258 nets routed again; setup
               +20.4 ps, hold +13.2 ps
ECO round 2    nothing to repair
final          setup +20.4 ps at SS, hold +13.5 ps at FF, +12.2 ps at SS;
               sinks over 132.1 ps, ports 19.8 ps (early) at SS
============== ================================================================

The layout pictures drawn from this build's final DEFs
(``scripts/layout_png.py``, ``scripts/level_map_png.py``) are byte for
byte the committed ``cma_lane_route.png``, ``cma_update_route.png``,
``cma_top_route.png``, ``cma_top_map.png`` and ``cma_top_eco_map.png``.

Sign-off
--------

The tool's verdict lines, in the order that the runs ended::

    SIGNOFF PASS cma_update: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cma_update: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cma_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cma_lane_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cma_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS cma_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The second line is the update partition's run in the tree
``build/eco/root``, where the patched sources stand in, and which the
ECO'd top's ``levels`` check reads. The lock was compared in the runs of
the released levels; in the ECO'd tree no locked files lie beside it.

Each run wrote its figures to ``runs/signoff.csv`` with ``--record``, and
the file came out as committed: every figure equals the one recorded by
the runs of signoff-8 (the partitions) and signoff-9 (the tops). The
release runs compare their figures with that file, so the release runs of
run records signoff-7 (the partitions) and signoff-9 (the tops) were not
made again.

========================= ============ ============== ============ ================ ===============
Figure                    ``cma_lane`` ``cma_update`` ``cma_top``  ``cma_lane_eco`` ``cma_top_eco``
========================= ============ ============== ============ ================ ===============
Setup at SS               +23.5 ps     +53.0 ps       +20.9 ps     +23.6 ps         +20.9 ps
Hold at FF                +6.9 ps      +8.3 ps        +13.5 ps     +6.5 ps          +13.5 ps
Hold at SS                +26.6 ps     +27.3 ps       +12.2 ps     +26.7 ps         +12.2 ps
Port registers, SS        27.0 ps      12.2 ps        19.8 ps      26.9 ps          19.8 ps
Static IR drop, VDD       0.57%        0.82%          1.59%        0.57%            1.59%
Power, workload           19.9 mW      17.3 mW        100.7 mW     19.9 mW          100.7 mW
Placed cells              30,924       10,941         12,601       31,072           12,601
========================= ============ ============== ============ ================ ===============

The port registers' row is the farthest register from their mean clock
arrival; the tops' VSS drop is 1.57%. The
ECO'd top's own cells and figures are the top's; its power reads 100.7 mW
with the ECO'd lanes, and its logic cells of all levels number 120,563.

The top's ``clk`` port registers, its one item that failed in run record
signoff-8::

    port_skew/func/SS/clk: 0.019758 ns (at most 0.04715), u_capture.beat_data[16]_reg/CLK at 0.4901, mean 0.5099; 0 of 129 port registers over

The own checks
--------------

Flat timing across both levels, ``scripts/flat_timing.tcl``::

    flat func SS: setup WNS 20.9 ps, TNS 0.0 ps, hold WNS 12.2 ps, every net with parasitics
    flat func FF: setup WNS 101.4 ps, TNS 0.0 ps, hold WNS 6.9 ps, every net with parasitics
    flat shift SS: setup WNS 4642.8 ps, TNS 0.0 ps, hold WNS 12.2 ps, every net with parasitics
    flat shift FF: setup WNS 4759.5 ps, TNS 0.0 ps, hold WNS 6.9 ps, every net with parasitics

and on the ECO'd design::

    flat func SS: setup WNS 20.9 ps, TNS 0.0 ps, hold WNS 12.2 ps, every net with parasitics
    flat func FF: setup WNS 101.4 ps, TNS 0.0 ps, hold WNS 6.5 ps, every net with parasitics
    flat shift SS: setup WNS 4642.8 ps, TNS 0.0 ps, hold WNS 12.2 ps, every net with parasitics
    flat shift FF: setup WNS 4759.5 ps, TNS 0.0 ps, hold WNS 6.5 ps, every net with parasitics

The clock slew check (``scripts/check_clock_slew.tcl``) read at most
46.8 ps on the lane, 49.7 ps on the update partition and 64.2 ps on the
top, at ``spine_tap_u_lane2/A`` at SS in both modes (limit 80 ps); on the ECO'd lane 46.2 ps, and on the ECO'd top the top's figures.
The scan shift of every level, the four-state reset run and the tap
latency check on both designs, the floorplan and SLVT checks, and the
faulty inputs that the layout, clock slew and flat timing checks must
fail all passed. ``scripts/make_signoff.sh`` then counted::

    64 passed, 0 failed

The run ended at 06:55, 5 h 32 min after its start.

Not run
-------

The release runs (``--release``) were not made again, since no recorded
figure changed. The 1.2 GHz grade (``make grade-1200``) is not part of
this run.
