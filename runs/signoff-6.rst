signoff-6: make signoff on a clean clone, frozen and ECO'd design
==================================================================

This run rebuilt every level from a clean clone of the repository, placed
beside the working tree so that the lock is compared, and then the late
change by ECO on the closed lane.  ``make signoff`` now signs off five
configurations (``cma_lane``, ``cma_update``, ``cma_top``, ``cma_lane_eco``
and ``cma_top_eco``) and runs every own check on both designs.

How the run went
----------------

``make -j3 signoff`` started in an empty build folder at ``ba1f1e6`` and was
restarted in the same clone, each time after ``git pull``.  The stamps hash
the content of each stage's inputs, so a restart rebuilds only the stages
whose inputs changed, but every sign-off run and check runs again.

=========== ======== ===========================================================
Commit      Started  Why
=========== ======== ===========================================================
``ba1f1e6`` 22:59    first start, stopped after four minutes to add the ECO steps
``a1bc93b`` 23:03    the ECO'd lane and top, their sign-off runs and own checks
``3c33c0f`` 01:50    pulled while running (no restart): the step wait for the
                     two tops, the mutant proofs of mutants-4, the interface
                     specification's first tap word
``7ad3507`` 02:16    the final netlist's port names (below), the own checks on
                     the ECO'd tree
``18a652e`` 02:18    the two top sign-off runs side by side
=========== ======== ===========================================================

At ``18a652e`` the two top sign-off runs started side by side, each at 4
threads.  The ECO'd top's run was stopped by the kernel's out-of-memory
killer 25 minutes in, after its grid check::

    Out of memory: Killed process 16952 (python3) total-vm:35676928kB, anon-rss:31317852kB

so a top's run peaks at about 31 GB, not the 21 GB that had been read early
in the closed top's run.  The closed top's run went on.  The ECO'd top's run
was then started alone at 8 threads by the same step
(``scripts/make_signoff.sh signoff_cma_top_eco``) once the closed top's run
had ended, and the steps that read it (its flat timing and clock slew checks)
ran after it, one at a time, once ``make`` had ended.  The Makefile now
orders the two tops one after the other at 8 threads.

At ``7ad3507`` the final stage of every level ran again.  The partitions'
databases, netlists and DEFs came out byte for byte the same, so their GDS
and views stood.  Their SPEF header carries the date, so the lane's ECO ran
again on the same inputs.  The top's ECO rounds did not run again.

The partitions
--------------

Both partitions give SIGNOFF PASS, with the figures of signoff-5::

    SIGNOFF PASS cma_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cma_update: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release runs (``signoff run --release``, which compares the figures with
``runs/signoff.csv``) passed too::

    SIGNOFF PASS cma_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cma_update: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top
-------

=============== ========== ======== ========== ===========================================
Stage           Setup SS   Hold FF  Time       Note
=============== ========== ======== ========== ===========================================
clock tree      +19.8 ps   +7.0 ps  358 s      sink spread 156.8 ps, ports 10.1 ps (estimates)
global route    -21.7 ps   +1.6 ps  759 s      0 overflow, 1,713 hold buffers
detailed route  --         --       1,405 s    0 markers, 20.0 GB
ECO round 1     +1.6 ps    +7.5 ps  2,497 s    597 cells, 2 route attempts, 0 markers
ECO round 2     +1.6 ps    +7.5 ps  18 s       no misses, passed through
final           +1.6 ps    +16.0 ps 734 s      sink spread 131.2 ps, ports 23.5 ps
=============== ========== ======== ========== ===========================================

The miss at global route is the gating check of ``u_sequencer.u_best_gate``,
whose enable comes from ``clk_rst_reg`` through the reset's fanout buffers,
and which the ECO round repairs on extracted parasitics::

    Startpoint: clk_rst_reg (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_sequencer.u_best_gate.u_icg
              (rising clock gating-check end-point clocked by clk)
                                 -21.7   slack (VIOLATED)

The ECO round's detailed route stopped once on ``[ERROR DRT-1231] Pin
u_capture.square_q\[7\]_reg/D does not have access point``, in the router's
second optimization pass.  The padded legalization moved nothing (``Total
cells: 0``), because the flop was clear of its neighbours already (run
record release-1).  The flop's nets lost their
wires, and the second child session routed to 0 markers::

    misses before    hold at SS -20.6 ps, hold at FF -21.9 ps, 35 slew
    clock repeaters   1 moved
    eco cells         597
    eco nets          514
    route attempts    2
    router markers    0
    misses after     none

The top's sign-off run, on the final database with the renamed nets::

    SIGNOFF PASS cma_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================== ====================================================
Figure                      ``cma_top``
=========================== ====================================================
Setup at SS                 +21.4 ps
Hold at FF, TT, SS          +15.1 ps, +18.6 ps, +18.1 ps
Port register skew at SS    clk 23.5 ps (129 registers), axi_clk 5.6 ps (90)
Clock-pin slew at TT        28.6 ps
Static IR drop              1.59% VDD, 1.57% VSS
Power, workload             100.6 mW, partitions included
Placed cells                12,708 of its own; 120,019 logic cells in all levels
Run time                    7,342 s at 4 threads, beside the ECO'd top's run
                            for its first 25 minutes
=========================== ====================================================

Its DRC check ran the deck on 292 of the die's 1,458 windows, as it draws
them, with no marker beyond the 19 rules that stock blocks break too.

The scan outputs
----------------

The first start's scan shift simulation of the top failed on every chain,
each 92 or 93 stages short, with every stage holding the right bit::

    chain  0  length  958  expected 1051  inversion even  stages wrong    0  FAIL

Stitching moves ``scan_out[i]`` from the update partition's output net to the
end of the top's own segment, and that net kept the port's name.
``write_verilog`` writes it as ``scan_out[0]``, which Verilog reads as the port
bit, so the written netlist joined ``u_update/scan_out[0]`` to the port beside
the segment's output buffer.  The database and the GDS were right.  The final
stage now renames such a net (``scan_out[0]_link``)::

    net scan_out[0] renamed scan_out[0]_link

and on the new final netlist all 16 chains shift through::

    chain 15  length 1050  expected 1050  inversion even  stages wrong    0  PASS
    SCAN SHIFT PASS

Sign-off's equivalence and RTL checks compare only with ``scan_en`` low and
leave the scan outputs out, so they could not see it.

The late change
---------------

The lane's ECO (``make eco-lane``) on this run's closed lane gave the figures
of run record eco-1::

    registers changed 88
    cells removed     581
    cells added       729
    cells moved       0 (0.00 %)
    nets rerouted     968
    misses after      none

    SIGNOFF PASS cma_lane_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cma_lane_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults    (--release)

The ECO'd lane's release run came from the first start; at ``7ad3507`` the
ECO ran again on the same inputs, and its sign-off figures came out the same
(setup +23.6 ps, hold +6.5 ps, 31,072 cells, IR 0.57%).

The ECO'd top's sign-off run, alone at 8 threads after the closed top's,
failed only on ``levels``, since the update partition's run that vouches for
it was made on the frozen sources, and the update's bench reads the lane's
error unit.  ``make signoff`` now signs off the update partition in the
patched tree too, and the ECO'd top takes that report.  Run by hand on this
build, the update partition's run in the patched tree gives ``SIGNOFF PASS
cma_update: 28 passed``, and ``--only levels`` of the ECO'd top then gives
``PASS levels 2 of 2 items passed`` (SIGNOFF PARTIAL).  A whole run of the
ECO'd top with it has not been made::

    SIGNOFF FAIL cma_top_eco (not signed off): 28 passed; failed: levels; not applicable: lock, antenna, rebuilt, faults, record
        fail cma_update: .../cma_update/report.json says PASS, but changed since: rtl/cma_lane_error.v

Its flat timing and clock slew checks read the netlist and the extraction
that its run writes in its first minutes, and ran while the rest of it went
on.  Before and after the late change:

============================ ========================= =========================
Figure                       frozen                    ECO'd
============================ ========================= =========================
lane instances moved         --                        0 of 30,844 (at most 925)
lane instances added,        --                        729, 581
removed
lane setup / hold            +23.5 / +6.9 ps           +23.6 / +6.5 ps
top setup / hold             +21.4 / +15.1 ps          +21.4 / +15.1 ps
flat func SS (setup / hold)  +21.4 / +18.1 ps          +21.4 / +18.1 ps
flat func FF                 +107.3 / +6.9 ps          +107.3 / +6.5 ps
flat shift SS                +4,641.4 / +18.1 ps       +4,641.4 / +18.1 ps
flat shift FF                +4,762.5 / +6.9 ps        +4,762.5 / +6.5 ps
lane IR drop                 0.57%                     0.57%
top IR drop (VDD, VSS)       1.59%, 1.57%              1.59%, 1.57%
DRC markers beyond stock     0 at both levels          0 at both levels
============================ ========================= =========================

The flat hold at FF moves from +6.9 to +6.5 ps, as the lane's own hold at
FF does.

The ECO'd configurations run in the tree under ``build/eco/root``, which has
no locked files beside it, so ``lock`` is not applicable there.  They include
the same locked limits as the frozen configurations, whose runs compare them.

Own checks
----------

``scripts/make_signoff.sh`` counts 63 steps.  On the frozen design every one
passed in this run:

=============================== =========================================================
Step                            Result
=============================== =========================================================
flat timing, func SS            setup +21.4 ps, hold +18.1 ps, every net with parasitics
flat timing, func FF            setup +107.3 ps, hold +6.9 ps
flat timing, shift SS           setup +4,641.4 ps, hold +18.1 ps
flat timing, shift FF           setup +4,762.5 ps, hold +6.9 ps
clock slew, 18 runs             worst tree pins 46.8 ps (lane), 49.7 ps (update),
                                68.3 ps (top, ``spine_tap_u_lane2/A``), all at SS
scan shift                      all 16 chains of each level
floorplan and layers            pass at every level
SLVT share                      8.7% lane, 7.7% update, 12.2% top
four-state reset                pass, 206,200 clk cycles; the copy without the warm
                                start fails as it must
tap latency                     298,800 words, 0 wrong
faulty cases                    floorplan and scan checks, clock slew, flat timing
=============================== =========================================================

On the ECO'd lane the clock slew check reads 46.2 ps at worst, the scan
shift, floorplan (8.8% SLVT) and the four-state and tap latency runs on the
patched sources pass, and the top's scan shift with the ECO'd lanes passes
through all 16 chains.  The first start's four-state and tap latency runs on
the patched tree failed because they copied the tree's ``rtl`` link rather
than its files (``cp -rL`` now), and the ECO'd lane's floorplan check found no
chain file beside the ECO's database (it now reads the lane's).
