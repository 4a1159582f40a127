grade-1: the 1.2 GHz grade, trial through placement and first full pass
=======================================================================

The 1.2 GHz grade (specification, The 1.2 GHz grade) built in its own tree
``build/1200/root`` (``make grade-1200``) from commits ``adac3bc`` and
``1cf2265``, at 4 threads a stage (8 for the lane and the top), on this
machine beside other runs.  Its RTL is the released RTL with the late
change's RTL patch; no other RTL file differs.  Figures are the flow's own
stage reports unless a sign-off run is named.

Release 1.0.1 stays as released
-------------------------------

A clean clone of this commit and one of ``15c82f5`` each ran ``make
synth``; the three synthesized netlists are byte-identical between them
(SHA-256 ``46c47a5dc64bd065...`` for the lane, ``33836a2c29fcc0c3...`` for
the update partition, ``08fdfc5e2784c35f...`` for the top), and the lane's
equals the netlist that run record signoff-7 signed off.  In the working
tree, whose build folder is signoff-7's, the stamps of the lane's
placement, the update partition's detailed route and the top's clock tree
and final stages were computed again and are unchanged, so no stage of
release 1.0.1 would run again.

Trial through placement
-----------------------

Each level synthesized and placed at 833 ps with scan flops, clock gates,
5% OCV and 30 ps uncertainty, on the released outlines with the released
macro and pin placement.  Utilization is measured on the globally placed
database before repair, as the floorplan check measures it.

=========== ============ ============== ============= ============ =====================
Level       Synthesized  Utilization    Placed cells  SLVT share   Setup WNS / TNS at SS
                         (released)
=========== ============ ============== ============= ============ =====================
lane        28,436       51.8% (51.7%)  29,135        11.8%        +0.1 / 0.0 ps
update      9,182        55.5% (55.5%)  10,125        8.0%         +2.8 / 0.0 ps
=========== ============ ============== ============= ============ =====================

The lane has 150 cells more than the released netlist (28,286): the
rounding and clamp of the error unit.  The update partition's netlist has
the released count.

The 20 worst setup paths at SS of the lane, grouped by unit
(``scripts/path_summary.py`` on the stage's ``3_place_setup.rpt``), before
and after the fixes below:

======================== ======================= =======================
Start -> end unit        Released repair         Two more rounds
======================== ======================= =======================
``u_stats`` -> ``u_stats``  8, -55.5 to +2.5 ps  8, +0.1 to +2.5 ps
``u_error`` -> ``u_error``  5, -48.8 to +2.2 ps  2, +0.5 to +2.2 ps
``mac[0]`` -> lane          1, +1.5 ps           1, +1.5 ps
lane -> lane                4, +1.8 to +2.7 ps   7, +1.8 to +2.9 ps
``u_stats`` -> lane         2, +2.7 ps           2, +2.7 ps
======================== ======================= =======================

The misses were the statistics unit's and the error unit's squarer slices
(``u_stats.y_hold[0]_reg`` to ``u_stats.y_slice_cross[16]_reg`` at -55.5 ps,
``u_error.square_in[1]_reg`` to ``u_error.slice_cross[13]_reg`` at -47.2 ps).
Each path began with 80 ps of SDFHx1 clock-to-output into a buffer tree of
two BUFx2 and an inverter (244 ps before the first gate) and then ran 20
levels of the slice's partial products.

The update partition's worst paths at placement are its own registers to
its ports (``sts_best_energy``, 6 paths from +2.8 ps) and the correlation
unit's product registers (9 paths from +4.4 ps).

Fixes, in the plan's order
~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Port registers against the mean (the top, G1): below.
2. Vt and sizing within the 32% cap.  The layout stages may resize the scan
   flops (SDFHx1 to x4, LVT or SLVT), which the released flow kept from the
   resizer; synthesis still keeps them out.  On the lane the released
   repair then still ended at -55.5 ps, TNS -300.7 ps, because it stops
   after its passes with misses left.  Two more rounds of the same repair
   (``flow/1200/lib/detail_place.tcl``) reached +0.1 ps with no cell added
   and the SLVT share from 11.5% to 11.8%.  On the final lane 224 of its
   3,406 flops are resized or SLVT (166 SDFHx1 SLVT, 38 SDFHx2, 2 SDFHx3,
   18 SDFHx4).
3. Register copies and placement: not needed at any level.
4. RTL: no change.

The lane's placed timing is therefore within the 42 ps asked before any
clock tree, and the update partition's met.
