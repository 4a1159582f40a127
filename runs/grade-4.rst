grade-4: the grade's top ECO repairs setup to a margin
======================================================

The grade's top of run record grade-3 failed sign-off on one setup
endpoint, ``eq_rdata[20]`` into ``u_eq_port.eq_rdata_q[20]_reg``, at
-2.9 ps at SS. Both ECO rounds had ended their setup repair at +0.1 ps on
the placement estimates of the nets that they changed, and routing took
3.4 and 3.0 ps back on the ``eq_rdata`` inputs' hold-buffer chains.

The fix
-------

The grade's ECO settings (``flow/1200/cma_top/eco.tcl``) give the setup
repair of both rounds a margin of 8 ps (``-setup_margin 8``), a little over
twice what routing took back in grade-3. The released top's ECO is
unchanged. The file is an input of both ECO rounds, so both ran again on
the routed database of grade-3; nothing before them changed.

The run
-------

Both ECO rounds and the final stage ran at 8 threads in the grade's tree,
beside ``make eco`` and a CI run of the checkout at 4 threads each.

============== ======== ======= ==============================================
Stage          Time (s) Peak    Flow's figures after the stage
============== ======== ======= ==============================================
ECO round 1    1,480    20.3 GB setup -20.6 to +1.0 ps, hold -10.0 to +12.7 ps at FF, 319 cells, 373 nets
ECO round 2    22       0.8 GB  nothing to repair
final          642      12.8 GB setup +1.0 ps, hold +12.7 ps at FF, +14.9 ps at SS
============== ======== ======= ==============================================

The first round found setup (-20.6 ps, TNS -271.7 ps), hold (-18.2 ps at
SS, -10.0 ps at FF) and 51 slew misses. It inserted 113 buffers for slew
and 68 for hold, and the setup repair resized 144 cells (37 up, 107 to
another threshold voltage, against 80 in grade-3) and ended at +8.0 ps on
its estimates. It routed on its first attempt with no marker, and on the
extracted result setup read +1.0 ps at SS: routing took 7.0 ps back. The
second round found nothing to repair.

The final clock report reads the port registers within 15.7 ps of the mean
at SS (worst ``u_eq_port.eq_tap[9]_reg``) and the sinks over 131.5 ps.

Sign-off
--------

The grade's top run with ``-j 14``, alone on the machine, in the grade's
tree, at commit ``a32e4bc`` with ``flow/1200/cma_top/eco.tcl`` as above::

    SIGNOFF PASS cma_top_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    setup/func/SS: 0.001172 ns (at least 0), eq_rdata[20] to u_eq_port.eq_rdata_q[20]_reg/D

The endpoint that failed in grade-3 is still the worst, now at +1.2 ps.
Sign-off read 0.2 ps more than the flow's final stage.

============================ ==================== ======================
Figure (sign-off)            grade-3              grade-4
============================ ==================== ======================
setup WNS at SS              -2.9 ps (1 endpoint) +1.2 ps
hold WNS at FF               +15.8 ps             +12.7 ps
hold WNS at SS               +17.4 ps             +14.9 ps
clk port registers vs. mean  15.6 ps              15.7 ps
sinks' spread at SS          132.8 ps             131.5 ps
IR drop VDD / VSS            1.81% / 1.79%        1.81% / 1.79%
placed cells of the top      12,672               12,653
SLVT share of the top        8.4%                 8.7%
power at TT (workload)       114.5 mW             114.5 mW
============================ ==================== ======================

Flat timing passed: func SS +1.2 / +14.9 ps, func FF +82.1 / +7.7 ps,
shift SS +4,690.0 / +14.9 ps, shift FF +4,769.2 / +7.7 ps (setup / hold).
The clock slew check passed at every corner and mode (70.4 ps worst, at
``spine_tap_u_lane0/A`` at SS, against 80 ps), as did the floorplan, SLVT
and scan shift checks of the top. ``scripts/make_signoff.sh`` with
``GRADE=1200`` counts 37 of its 37 steps passed; the partitions' steps are
those of grade-2. The steps ran one at a time or a few side by side, not as
one ``make grade-1200``.

A first sign-off run of this layout was stopped by the kernel's
out-of-memory killer, together with a release run of the ECO'd top that had
been started beside it. Its partial folder was removed, and the run above
started afresh.
