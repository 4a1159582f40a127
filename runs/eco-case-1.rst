eco-case-1: a case for the Q saturation of the lane's MAC
=========================================================

The ECO'd lane's coverage on the patched cases (``signoff run
signoff/cma_lane_eco.toml``, run record eco-1) passed, but missed one branch.
That branch is the saturation of the Q part of a MAC sum, in a file that the
late change does not touch::

    lines     99.618 % (at least 90), 521 of 523 covered; not .../rtl/cma_lane_mac.v:134, .../rtl/cma_lane_mac.v:135
    branches  99.539 % (at least 90), 216 of 217 covered; not .../rtl/cma_lane_mac.v:134 (if)

Cause
-----

Two frozen cases reach that branch, both in gradient phases.  ``overstep``
(run ``blocks``) saturates Q sums low in its second pass, and
``restart_saturated`` (run ``edges``) saturates them both ways in every pass.
Both do so only because their errors sit at the limits of the truncated
16-bit error, -32768 and 32767.  The rounded error is clamped at 16,383, so
the same blocks give gradient terms of half the size and no sum reaches 2^27
any more.  The model gives these peaks of the lanes' Q prefix sums, as a
fraction of 2^27:

===================== ============== ===============
Case                  Truncated      Rounded
===================== ============== ===============
``overstep``, pass 2  -1.36 / +0.98  -0.68 / +0.49
``restart_saturated`` -1.92 / +1.75  -0.98 / +0.88
===================== ============== ===============

The patch rewrote only the summaries of these two cases, where the count of
clamped gradient sums falls from 36 to 0 and from 304 to 0.  Their beats and
expect files are unchanged, because in neither case does a saturated sum
reach an output.  ``restart_saturated`` steps with a shift of 30, which
rounds every four-lane total to zero, and the second pass of ``overstep``
settles at its halving limit, so its candidate is never used.  The frozen
bench therefore reached the branch without checking what it gave.

Fix
---

The patched case script adds ``gradient_saturated``, which the bench runs in
``blocks`` after ``lowpower_offset``.  It is a QPSK block of +-100 in every
part (p = 14, R2 = 4,193,376, step shift 22), warm-started with
hxx(7) = -1280+1280j, hyy(7) = 1280-1280j and every other tap zero.  Each
output is 4000 on one axis, so every nonzero error part sits at the bound of
16,383, and every symbol adds the same product to the centre taps' sums
(-1,638,300 and +1,638,300 for hxx(7), negated for hyy(7)).  From the 82nd
symbol of a lane the I sum of hxx(7) is held at -2^27 and its Q sum at
2^27 - 1, and those of hyy(7) the other way, so both parts saturate in both
directions.  The four lanes add to -2^29 and 2^29 - 4, and the step takes
exactly 128 off each part.  The second pass runs on the smaller taps and
improves, so hxx(7) = -1152+1152j and hyy(7) = 1152-1152j are written back at
PASS_LIMIT 2.  The other sums are random walks far from their bounds.  Before
it writes the case, the script asserts on the model that every lane holds
the four sums at their bounds in both passes, that no other sum clamps, and
which taps are written.

To see that the bench catches a wrong Q clamp, we took the clamp out of a
scratch copy of ``cma_lane_mac.v`` (the sum then wraps) and ran ``blocks``.
It fails on the new case with the Q parts at 1403 and -1403::

    BENCH FAIL [blocks] 326847.572 ns, cycle 346603: equalizer write 28 (address 0x07): tap 0x15efb80, expected 0x1203b80
    BENCH FAIL [blocks] 326850.401 ns, cycle 346606: equalizer write 31 (address 0x37): tap 0xea14480, expected 0xee00480

Results
-------

``bash eco/apply.sh`` applied both patches with no offset or fuzz, and
``THREADS=4 bash eco/bench.sh`` passed::

    PASS model: 1004 passed, 0 failed
    PASS cases: 38 cases as make_cases.py writes them
    PASS cma_lane test=blocks
    cma_lane: 12 runs in 9 s on 4 threads
    PASS cma_top test=blocks
    cma_top: 12 runs in 10 s on 4 threads
    ECO BENCH PASS

Coverage and mutants ran from a side tree built like the eco root of the
Makefile, with ``--only design,bench,coverage`` and then ``--only mutants``::

    PASS  coverage     6 of 6 items passed, 57 s
    lines     100 % (at least 90), 523 of 523 covered
    branches  100 % (at least 90), 217 of 217 covered
    all       93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    control   80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

============================== ==================== ====================
Figure                         Before               With the new case
============================== ==================== ====================
Model check                    991 passed           1004 passed
Cases                          37                   38
Lane lines                     99.618% (521 of 523) 100% (523 of 523)
Lane branches                  99.539% (216 of 217) 100% (217 of 217)
Mutants, all                   28 of 30             28 of 30
Mutants, control               16 of 20             16 of 20
Simulated time of the 12 runs  3,431 us             3,462 us
``blocks`` run                 918 us               949 us
``rtl_simulation_s``           31.2 s               35.3 s
============================== ==================== ====================

The mutant draw is the same as before, with the same six survivors, and none
of its mutants lies in the MAC's saturation, so the figures do not move.
The two ``rtl_simulation_s`` readings were taken one after the other at a
load average of about 17, where runs that did not change differ by up to
2 s.  The case adds 31 us of simulation, about 0.3 s at the bench's speed,
so the 28.3 s of the last sign-off run becomes about 28.5 s.

Not checked
-----------

The gate-level runs, the other sign-off checks of ``cma_lane_eco``, and the
top's coverage with the patched cases were not run.  Coverage is measured at
two MACs only.
