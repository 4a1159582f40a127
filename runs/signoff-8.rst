signoff-8: the tops laid out again with the five-bit RESTART_COUNT
==================================================================

The five-bit restart count (run record restart-count-1) changes the top's
own logic, so every top built from the RTL was laid out again: the frozen
top ``cma_top``, the top with the ECO'd lane ``cma_top_eco``, whose own
database is ``cma_top``'s, and the 1.2 GHz grade's ``cma_top_1200`` (run
record grade-2). We ran the top again from synthesis rather than take the
change by ECO, because the build folder was empty and every level had to be
built from the committed files anyway. The run was made stage by stage on
an empty build folder at commit ``8b50fe8`` and its predecessors, with the
partitions at 4 threads and the top at 8, as the Makefile sets them.

The partitions
--------------

The partitions' RTL and flow files are unchanged, and both were built again
from them. Their sign-off runs wrote ``runs/signoff.csv`` with ``--record``
and left it unchanged, so every recorded figure of the lane, the update
partition and the ECO'd lane equals that of signoff-7::

    SIGNOFF PASS cma_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cma_update: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's timing ECO
--------------------

The first round of the top's timing ECO (``5_3_eco``) stopped twice in
``detailed_placement``, with signal 11 in the legalizer's padding check::

    eco: 360 cells added or resized
    eco: 360 of 360 moving cells padded
    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
    Signal 11 received
     2# odb::dbInst::getMaster() const in /usr/local/bin/openroad.bin
     4# dpl::PlacementDRC::checkPadding(...)
    11# dpl::Opendp::placeGroups()

The first stop followed a setup repair that removed six buffers, the second
one that removed none, so the removals were not the cause. The database has
no placement blockage. The legalizer read a bad instance pointer while it
checked a site of padding on each side of a fenced cell, which the released
round had never met. At the top the round now places its moving cells
without padding (``flow/cma_top/eco.tcl`` makes ``set_placement_padding
-instances`` do nothing there). The partitions' rounds keep their padding
and did not run again. Without padding the round legalized its cells and
routed on its first attempt with no marker, and the second round found
nothing to repair:

====================== ========================= =================
Figure (flow)          before round 1            after round 1
====================== ========================= =================
setup WNS at SS        -12.6 ps (8 ``eq_rdata``) +1.1 ps
setup TNS at SS        -40.4 ps                  0
hold WNS at FF         -13.7 ps                  +10.2 ps
hold WNS at SS         -10.9 ps                  +13.6 ps
slew misses            47                        0
cells added or resized                           357
nets routed again                                336, 3 pin joints
====================== ========================= =================

The hold figures of the ECO carry 18 ps of uncertainty at the partitions'
clock pins (run record top-6). The final stage reads setup +1.1 ps at SS
and hold +11.4 ps at FF. The new top's setup margin is far below the 20 ps
of signoff-7: before the ECO the ``eq_rdata`` inputs missed by 12.6 ps,
and the round met them by sizing and Vt swaps on those paths alone.

Memory
------

Both tops' detailed routes and the lane's layout ECO ran side by side once,
and the kernel's out-of-memory killer stopped the grade's route at about
20 GB::

    Out of memory: Killed process 25649 (openroad.bin) total-vm:21011980kB, anon-rss:19988868kB

The release top's route was stopped by hand at the same time. Both routes
ran again from their global route, and from then on a top's routing stages
ran beside at most one other top stage, with a guard that stops the
grade's run first when memory runs short.

Sign-off
--------

The partitions' runs, the ECO'd lane's and the update partition's on the
patched sources (in ``build/eco/root``), and the frozen top's run.
``runs/signoff.csv`` took the new top's figures::

    SIGNOFF PASS cma_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cma_update: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cma_lane_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cma_update: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL cma_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The one failure::

    fail port_skew/func/SS/clk: 0.068195 ns (at most 0.04715), u_capture.smp_valid_q_reg/CLK at 0.5861, mean 0.5179; 2 of 129 port registers over
    fail port_skew/func/TT/clk: 0.055221 ns (at most 0.04715), ...
    fail port_skew/func/FF/clk: 0.048162 ns (at most 0.04715), ...

The register's leaf buffer ``clkbuf_leaf_4_clk_regs`` (BUFx12, at x = 29 um
on the west edge) is driven by ``net1346_repeater_0``, a BUFx12f that the
resizer put into the register tree 28 um east of it, which makes the
capture unit's leaf the latest one that holds port registers. The flow
saw it at every stage from the clock tree on and did not stop::

    4_cts_clock.txt   ss port skew  70.9 ps against the mean (222 port registers, worst u_capture.smp_valid_q_reg)
    6_final_clock.txt ss port skew  68.2 ps against the mean (222 port registers, worst u_capture.smp_valid_q_reg)

The branch that reaches the west edge leaves the register tree at
``clkbuf_2_1_0_clk_regs`` and runs through six buffers that the resizer
put in for wire length and slew (``max_length1347``, three
``net1347_repeater*``, ``wire1346``, ``net1346_repeater_0``) before the leaf.
A trial on the final database, with placement estimates for both readings,
moved the leaf's input ahead of ``net1346_repeater_0``: the port skew at SS
fell only from 80.3 to 70.4 ps, and the leaf's input edge rose to 101.2 ps
against the 80 ps limit, so that is no fix. Release 1.0.1's top held its
port registers within 23.5 ps. The fix, which was not made, belongs in the
clock stage: a branch of its own for the capture unit's port registers at
the west edge, balanced to the mean, like the grade's graded leaf buffers
for the ``eq_rdata`` and ``smp_data`` groups. Every top must then be laid
out and signed off again. The row stands in ``signoff/pending`` for the
three tops.

============================ ==================== ====================
Figure (sign-off)            signoff-7            signoff-8
============================ ==================== ====================
setup WNS at SS              +21.4 ps             +4.8 ps (``eq_rdata[4]``)
hold WNS at FF               +15.8 ps             +11.4 ps
clk port registers vs. mean  23.5 ps              68.2 ps
sinks' spread at SS          131.2 ps             153.2 ps
IR drop VDD / VSS            1.59% / 1.57%        1.59% / 1.57%
logic cells, all levels      120,019              119,975
placed cells of the top      12,713               12,503
SLVT share of the top        12.2%                7.1%
============================ ==================== ====================

Flat timing passed on the new top: func SS +4.8 / +13.6 ps, func FF
+101.1 / +6.9 ps, shift SS +4,666.4 / +13.6 ps (setup / hold). The scan
shift through all 16 chains of 1,051 stages, the floorplan, layer and SLVT
checks, the four-state reset run, the tap latency check and the faulty
inputs of the layout checks passed, on both designs where they apply.

The ECO'd top's run, in ``build/eco/root``, fails on the same item with
the same figures, since its own database is the frozen top's::

    SIGNOFF FAIL cma_top_eco (not signed off): 28 passed; failed: clocks; not applicable: lock, antenna, rebuilt, faults, record

Flat timing of the ECO'd design passes too (func SS +4.8 / +13.6 ps, func
FF +101.1 / +6.5 ps, shift SS +4,666.4 / +13.6 ps, shift FF +4,775.0 /
+6.5 ps), and the clock slew check passes at every corner and mode of both
tops (69.8 ps worst, at ``spine_tap_u_lane0/A`` at SS). Each step of
``scripts/make_signoff.sh`` was run by hand, one at a time or a few side by
side, not by ``make signoff``, and the script's count reads::

    failed: signoff_cma_top signoff_cma_top_eco
    62 passed, 2 failed
