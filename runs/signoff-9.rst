signoff-9: the capture unit's own clock tree at the top
=======================================================

The tops of run record signoff-8 failed sign-off on one item, the ``clk``
port skew: two of the capture unit's port registers, ``smp_valid_q_reg``
the worst, were clocked 68.2 ps after the registers' mean arrival at SS
against the 47.2 ps allowed. Their leaf buffer at the west edge hung on a
long branch of the register tree behind six repair buffers, and the flow's
clock report showed 70.9 ps after the clock stage.

The fix
-------

The capture unit now gets a tree of its own, as the equalizer port unit at
the other far end of the register tree already did
(``flow/cma_top/clock_units.tcl``). A root buffer stands at the centre of
the unit's clock pins and takes them off the register net, the tree builder
gives the unit its own tree below it, and the clock spine feeds the root by
a repeated run from the ``clk`` port and delays it until the unit's mean
arrival meets the registers' mean. The list of units lives in the clock
stage's own script, so only the clock stage and the stages after it ran
again; the placement is that of signoff-8. The balance at the clock stage::

    spine round 18: partitions u_lane0 573.9, u_lane1 573.5, u_lane2 572.1, u_lane3 571.7, u_update 578.3, registers 569.2, axi_clk 566.7 ps
    spine round 18: clk_root_u_eq_port 566.1 ps
    spine round 18: clk_root_u_capture 561.0 ps

The run
-------

The top ran from its clock stage at 8 threads on the build of signoff-8, at
commit ``446c524``, beside the grade's top (run record grade-3). Its final
stage was not disturbed; the grade's was stopped once by the memory guard
while this top's sign-off run peaked.

============== ======== ======= ==============================================
Stage          Time (s) Peak    Flow's figures after the stage
============== ======== ======= ==============================================
clock tree     439      4.4 GB  setup +24.3 ps at SS, hold +9.1 ps at FF
global route   835      5.1 GB  setup -6.6 ps (TNS -21.1), hold +23.2 ps, no overflow
detailed route 1,510    20.7 GB 0 markers
ECO round 1    1,975    19.9 GB setup +20.2 to +20.4 ps, hold -7.8 to +13.2 ps, 284 cells, 258 nets
ECO round 2    26       0.8 GB  nothing to repair
final          980      12.7 GB setup +20.4 ps, hold +13.5 ps at FF
============== ======== ======= ==============================================

The first ECO round found hold misses (-16.0 ps at SS, -7.8 ps at FF) and
40 slew misses, repaired them all and routed on its first attempt with no
marker. The ``eq_rdata`` inputs, which missed by 12.6 ps before the ECO in
signoff-8, met before it here. That was not traced to its paths.

============================ ==================== ====================
Figure (flow)                signoff-8            signoff-9
============================ ==================== ====================
port skew at SS, clock stage 70.9 ps              13.5 ps
port skew at SS, final       68.2 ps              19.8 ps (early)
worst port register          ``smp_valid_q_reg``  ``beat_data[16]_reg``
setup WNS at SS, final       +1.1 ps              +20.4 ps
hold WNS at FF, final        +11.4 ps             +13.5 ps
============================ ==================== ====================

Sign-off
--------

The top's run with ``-j 14``, alone on the machine, and the ECO'd top's
run after it in ``build/eco/root``. Neither partition changed, so their
runs of signoff-8 stand. ``runs/signoff.csv`` took the new top's figures::

    SIGNOFF PASS cma_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS cma_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The ``clk`` port skew, the one item that failed in signoff-8::

    port_skew/func/SS/clk: 0.019758 ns (at most 0.04715), u_capture.beat_data[16]_reg/CLK at 0.4901, mean 0.5099; 0 of 129 port registers over

The capture unit's registers now come early rather than late: its own
tree, delayed to the mean on the clock stage's estimates, reads 19.8 ps
before the mean on extracted parasitics.

============================ ==================== ======================
Figure (sign-off)            signoff-8            signoff-9
============================ ==================== ======================
setup WNS at SS              +4.8 ps              +20.9 ps (``eq_rdata[21]``)
hold WNS at FF               +11.4 ps             +13.5 ps
hold WNS at SS               +13.6 ps             +12.2 ps
clk port registers vs. mean  68.2 ps              19.8 ps
sinks' spread at SS          153.2 ps             132.1 ps
IR drop VDD / VSS            1.59% / 1.57%        1.59% / 1.57%
placed cells of the top      12,503               12,601
SLVT share of the top        7.1%                 6.9%
power at TT (workload)       100.6 mW             100.7 mW
============================ ==================== ======================

No level's netlist changed, so the logic cells of all levels stay at
119,975.

Flat timing passed on the new top: func SS +20.9 / +12.2 ps, func FF
+101.4 / +6.9 ps, shift SS +4,642.8 / +12.2 ps, shift FF +4,759.5 /
+6.9 ps (setup / hold), and on the ECO'd design: func SS +20.9 / +12.2 ps,
func FF +101.4 / +6.5 ps, shift SS +4,642.8 / +12.2 ps, shift FF
+4,759.5 / +6.5 ps. The clock slew check passed at every corner and mode
of both tops (64.2 ps worst, at ``spine_tap_u_lane2/A`` at SS, against
80 ps). The scan shift of both tops, the floorplan and SLVT checks and
the faulty inputs of the layout checks passed. Each step of
``scripts/make_signoff.sh`` was run by hand, one at a time or a few side
by side, not by ``make signoff``, and the script's count reads::

    64 passed, 0 failed

The release run
---------------

The release runs of both tops (``--release``, each in a folder of its own,
``-j 14``, alone on the machine, 78 minutes each) passed every check, with
the 19 recorded figures compared with ``runs/signoff.csv``::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cma_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cma_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The ECO'd top's recorded run above was made before the late change's test
patch gained its hunk for the summary of ``restart_count_16``. Its release
run was made on the patched tree with that hunk.
