signoff-7: make signoff for release 1.0.1
=========================================

This run signs off the frozen and the ECO'd design on the new bench (run
record bench-checks-1), with the new timing ECO of the top (run record
eco-2) and the final stage's second reading of the constraints (run record
timing-1).  It ran in a clean clone of the repository beside the working
tree, so that the lock is compared, on the build folder of signoff-6.  The
stamps hash the content of each stage's inputs, so only the stages whose
inputs changed were built again, and every sign-off run and own check ran
again.

How the run went
----------------

=========== ======== ===========================================================
Commit      Started  Why
=========== ======== ===========================================================
``c395c50`` 20:22    first start, ``make -j3 signoff``; stopped after six
                     minutes, since three sign-off and ECO jobs held every slot
                     and the top's ECO round waited behind them
``c395c50`` 20:28    ``make -j4 signoff``, the same commit; stopped at 21:27
                     after the four-state run failed to compile (below)
``6c32032`` 21:27    the Q word assertion without ``|=>``, ``make -j4 signoff``
=========== ======== ===========================================================

Icarus parses no implication in a concurrent assertion, so the four-state
run, which compiles the RTL with Icarus, stopped at the new assertion::

    rtl/cma_update.v:636: error: Error in property_spec of concurrent assertion item.
    FOUR STATE FAIL (design: compile error)

The assertion now reads ``!$past(...) || grd_valid_q[0]``, as the other RTL
assertions are written.  Each sign-off run that had started on the first
form was stopped and ran again from the last start.

What was built again
--------------------

================================ =============== ===================================================
Stage                            Time            Result
================================ =============== ===================================================
synthesis, every level and the   11 to 66 s      each ``1_synth.v`` byte-identical, so no later
patched lane                                     stage of a partition reran for it
partitions' final stage          80 s, 30 s      databases and clock reports of the same content,
                                                 so their views, GDS and the top's clock stage
                                                 stood; the SPEF's date line changed
lane ECO (``cma_lane_eco``)      2,651 s, 11 GB  0 moved, 729 added, 581 removed, 0 resized,
                                                 968 nets rerouted, as in eco-1
ECO'd lane's views and GDS       a few s each    from the new database file, whose content is the
                                                 same (run record eco-2)
top ECO round 1 (``5_3_eco``)    2,137 s, 20 GB  602 cells, 522 nets, 8 pin joints, 1 route
                                                 attempt, 0 markers
top ECO round 2 (``5_4_eco``)    22 s            nothing to repair, input passed through
top final stage                  755 s, 13 GB    setup +20.0 ps at SS, hold +15.2 ps at FF
top GDS, views, ECO'd top's GDS  under a minute  each
================================ =============== ===================================================

Round 2 ran once more at the last start (23 s) and passed its input through
unchanged, so the final stage did not run again.  The top's ECO round gave
the figures of run r2 of eco-2 exactly::

    misses before    hold at SS -20.6 ps, hold at FF -21.9 ps, 35 slew
    clock repeaters   1 moved
    eco cells         602
    eco nets          522
    pin joints        8
    route attempts    1
    router markers    0
    misses after     none

Sign-off
--------

Every configuration gives SIGNOFF PASS with the figures of signoff-6,
except where the new bench or the top's new ECO moved one::

    SIGNOFF PASS cma_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cma_update: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cma_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS cma_lane_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cma_update: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults   (patched sources)
    SIGNOFF PASS cma_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

========================= ================ ================ ================ ================ ================
Figure                    ``cma_lane``     ``cma_lane_eco`` ``cma_update``   ``cma_top``      ``cma_top_eco``
========================= ================ ================ ================ ================ ================
Setup at SS               +23.5 ps         +23.6 ps         +53.0 ps         +21.4 ps         +21.4 ps
Hold at FF                +6.9 ps          +6.5 ps          +8.3 ps          +15.8 ps (was    +15.8 ps (was
                                                                             +15.1)           +15.1)
Coverage, lines and       100%, 100%       100%, 100% (was  100%, 100%       100%, 100%       100%, 100% (was
branches                                   99.6%, 99.5%)                                      99.9%, 99.9%)
Mutants, all and control  29, 16 (was 28)  29, 16 (was 28)  28, 18           28, 16           28, 16
Placed cells              30,924           31,072           10,941           12,713 (was      12,713 (was
                                                                             12,708)          12,708)
Static IR drop            0.57%            0.57%            0.82%            1.59% VDD,       1.59% VDD,
                                                                             1.57% VSS        1.57% VSS
========================= ================ ================ ================ ================ ================

The lane's draw (and the ECO'd lane's, where it is mutant 18) now catches
``y_valid`` reset to 1, by ``reset_pass``.  The top's hold at TT and SS read
+18.4 and +18.0 ps (+18.6 and +18.1 before).  Its clock figures are those of
signoff-6: port registers within 23.5 ps of the mean at SS (axi_clk 5.6 ps),
clock-pin slew 28.6 ps at TT, insertion 514 ps and sink spread 131.2 ps at
SS.  Power on the workload is 100.6 mW, partitions included.

The flow against sign-off
-------------------------

``scripts/flow_timing.tcl`` on the new top database and this run's sign-off
timing gives, for the ten worst setup endpoints at SS (the ``eq_rdata``
inputs), the flow 1.4 ps under sign-off with the constraints read again
(+20.0 against +21.4 ps on ``eq_rdata_q[19]_reg/D``) and 19.8 ps under as
loaded.  For hold at FF the worst endpoints are the ``smp_data`` inputs,
0.6 ps under sign-off (+15.2 against +15.8 ps on
``u_capture.beat_data[22]_reg/D``), and the scan paths agree to 0.0 ps.
The top's final report now reads +20.0 ps and +15.2 ps.  The remaining
1.4 and 0.6 ps are the reference register chosen over SS and FF together,
against sign-off's one corner a session (run record timing-1).

Sign-off's hold at FF on the top rose from +15.1 to +15.8 ps.  The new ECO
reading put one hold buffer each on ``smp_data[23]``, ``[25]``, ``[29]``,
``[30]`` and ``[31]``, whose paths were the worst before.

The own checks
--------------

Every own check passes on both designs.  On the frozen design:

    flat func SS: setup WNS 21.4 ps, TNS 0.0 ps, hold WNS 18.0 ps, every net with parasitics
    flat func FF: setup WNS 107.3 ps, TNS 0.0 ps, hold WNS 6.9 ps, every net with parasitics
    flat shift SS: setup WNS 4641.3 ps, TNS 0.0 ps, hold WNS 18.0 ps, every net with parasitics
    flat shift FF: setup WNS 4762.4 ps, TNS 0.0 ps, hold WNS 6.9 ps, every net with parasitics
    cma_top SS func: worst 68.3 ps at spine_tap_u_lane2/A (clk), limit 80.0 ps, 2593 pins read
    FOUR STATE PASS (case workload; the copy without the default warm start fails as it must)
    TAP LATENCY PASS
    SCAN SHIFT PASS   (each level, and the ECO'd lane and top)

The SLVT shares are 8.7% (lane), 8.8% (ECO'd lane), 7.7% (update) and 12.2%
(top), and the floorplan and layer checks and their faulty copies pass as
before.
On the ECO'd design::

    flat func SS: setup WNS 21.4 ps, TNS 0.0 ps, hold WNS 18.0 ps, every net with parasitics
    flat func FF: setup WNS 107.3 ps, TNS 0.0 ps, hold WNS 6.5 ps, every net with parasitics
    flat shift SS: setup WNS 4641.3 ps, TNS 0.0 ps, hold WNS 18.0 ps, every net with parasitics
    flat shift FF: setup WNS 4762.4 ps, TNS 0.0 ps, hold WNS 6.5 ps, every net with parasitics
    cma_top SS func: worst 68.3 ps at spine_tap_u_lane2/A (clk), limit 80.0 ps, 2593 pins read

and the four-state, tap latency and scan shift runs on the patched tree pass
as on the frozen one.  ``scripts/make_signoff.sh`` counts every step of this
run, none left from an earlier one::

    64 passed, 0 failed

The last start took 11,499 s (3 h 12 min) at ``make -j4``.

The partitions' release runs ran in the same clone after their make steps,
one at a time, beside the two tops' runs::

    SIGNOFF PASS cma_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cma_update: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cma_lane_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The tops' release runs ran in a later session, in the same clone and build,
one after the other at 12 threads (4,028 s and 4,501 s); each run's ``record``
check compared the figures with ``runs/signoff.csv`` and passed::

    SIGNOFF PASS cma_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS cma_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

Not run
-------

TT and the ``shift`` mode were not compared between the flow and sign-off.
