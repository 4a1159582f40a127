release-1: the ECO'd top signed off, and the release runs
==========================================================

Run record signoff-6 ended with every configuration signed off but the ECO'd
top, which failed ``levels`` because the update partition's run that vouched
for it was made on the frozen sources.  This run took the same clean clone and
its build, pulled the fix, and ran again only the steps of ``make signoff``
that read it.  It then made the release runs of both tops.  No layout was
built again, and the databases, GDS and views are those of signoff-6.

How the run went
----------------

The clone was pulled from ``c91f42c`` to ``8310828`` before the first step,
and to ``d56851a`` (the frozen top's named reports, below) ten minutes into
the ECO'd top's run, which does not read that file.  The steps ran one by one through ``scripts/make_signoff.sh``, as
``make signoff`` calls them, at 4 threads (8 for a top's sign-off run):

============ ========================================= =====================================
Started      Step                                      Result
============ ========================================= =====================================
06:31        ``signoff_cma_update_eco``                SIGNOFF PASS, 28 checks, 10 minutes
06:31        release run of ``cma_top``                SIGNOFF FAIL, ``levels`` (below)
07:42        ``signoff_cma_top_eco``                   SIGNOFF PASS, 29 checks, 87 minutes
09:09        ``flat_eco_*``, four steps                pass
09:10        ``clock_slew_cma_top_eco_*``, six steps   pass
09:11        release run of ``cma_top_eco``            SIGNOFF PASS, 30 checks, 75 minutes
10:27        release run of ``cma_top``, again         SIGNOFF PASS, 30 checks, 75 minutes
============ ========================================= =====================================

The step count of ``scripts/make_signoff.sh`` then read::

    64 passed, 0 failed

The other 50 steps are those of signoff-6.  Their inputs did not change,
except that the frozen top's configuration now names its partitions' reports
(below).  Its recorded run is that of signoff-6, and its release run here
read the new file.  A whole ``make signoff`` from an empty build was not run
again.

The ECO'd top
-------------

The update partition's run in the patched tree gave the figures of its
frozen run (setup +53.0 ps, hold +8.3 ps, IR 0.82%).  With its report, the
ECO'd top passes every check::

    SIGNOFF PASS cma_update: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cma_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Its figures equal those that signoff-6 recorded for it, so ``--record`` left
``runs/signoff.csv`` as it was.  The lane's ECO moved no instance, and
``frozen`` counts no change to the top's own cells:

============================ ========================= =========================
Figure                       ``cma_top``               ``cma_top_eco``
============================ ========================= =========================
Setup at SS                  +21.4 ps                  +21.4 ps
Hold at FF, TT, SS           +15.1, +18.6, +18.1 ps    +15.1, +18.6, +18.1 ps
Port register skew at SS     23.5 ps                   23.5 ps
Static IR drop, VDD          1.59%                     1.59%
DRC markers beyond stock     0                         0
Power, workload              100.6 mW                  100.6 mW
Logic cells, all levels      120,019                   120,607
Top's cells added, removed,  --                        0, 0, 0, 0
resized, moved
============================ ========================= =========================

Flat timing with the ECO'd lanes now reads the update partition's extraction
from its run in the patched tree.  The layout is the frozen one, so the
figures are those of signoff-6::

    flat func SS: setup WNS 21.4 ps, TNS 0.0 ps, hold WNS 18.1 ps, every net with parasitics
    flat func FF: setup WNS 107.3 ps, TNS 0.0 ps, hold WNS 6.5 ps, every net with parasitics
    flat shift SS: setup WNS 4641.4 ps, TNS 0.0 ps, hold WNS 18.1 ps, every net with parasitics
    flat shift FF: setup WNS 4762.5 ps, TNS 0.0 ps, hold WNS 6.5 ps, every net with parasitics

The clock slew check of the ECO'd top reads 68.3 ps at worst, at SS in both
modes on ``spine_tap_u_lane2/A`` (limit 80 ps).

The release runs
----------------

The first release run of ``cma_top`` failed on ``levels``::

    FAIL  levels       1 of 2 items passed, 0 s
            fail cma_update: build/signoff/cma_update_eco/report.json says PASS, but changed since: rtl/cma_lane_error.v

Where a ``[[macro]]`` names no report, ``levels`` takes a run of that design
under ``build/signoff``, and it took the update partition's run in the
patched tree, which had ended ten minutes into the release run and is the
newer.  In ``make
signoff`` the same could happen to the frozen top's recorded run, since both
update runs end before it.  ``signoff/cma_top.toml`` now names both
partitions' reports, as ``signoff/cma_top_eco.toml`` already did, and
``--only levels`` then passed.  Its other 29 checks had passed, with the
figures compared with the record.

The second release run of ``cma_top`` and the release run of ``cma_top_eco``
passed every check, each at 8 threads with no other sign-off run beside it::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cma_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cma_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

With the partitions' release runs of signoff-6 (``cma_lane``, ``cma_update``
and ``cma_lane_eco``, 29 checks each), every level of both designs has passed
a release run.

The top ECO's pin access fallback
---------------------------------

In signoff-6 the top's ECO round stopped once on ``[ERROR DRT-1231] Pin
u_capture.square_q\[7\]_reg/D does not have access point``, and the padded
legalization that follows moved nothing.  We read the placement in the
round's saved databases.  The flop sits with 11 free sites on its left and 5
on its right, and no cell that the ECO placed stands in its row or the rows
beside it.  A padding of one site each side was therefore met already, and
the legalizer had nothing to move.  The pin's access was blocked by wiring,
not by a neighbour.  The second attempt passed because the fallback also
takes the wires off the flop's five signal nets (``D``, ``QN``, ``SI``,
``SE`` and its clock leaf net), so the router drew them afresh.  The
fallback's move is useless for a case like this one, and its reroute is
what cured it.  The flow script was left as it is, since a change would build
the top again.

Not checked
-----------

The release runs compare figures with ``runs/signoff.csv``.  ``lock`` is
compared in the frozen configurations only, because the ECO'd ones run in
``build/eco/root``, which has no locked files beside it.
