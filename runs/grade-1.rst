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

============================ ======================= =======================
Start -> end unit            Released repair         Two more rounds
============================ ======================= =======================
``u_stats`` -> ``u_stats``   8, -55.5 to +2.5 ps     8, +0.1 to +2.5 ps
``u_error`` -> ``u_error``   5, -48.8 to +2.2 ps     2, +0.5 to +2.2 ps
``mac[0]`` -> lane           1, +1.5 ps              1, +1.5 ps
lane -> lane                 4, +1.8 to +2.7 ps      7, +1.8 to +2.9 ps
``u_stats`` -> lane          2, +2.7 ps              2, +2.7 ps
============================ ======================= =======================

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

The top
~~~~~~~

The top placed on the grade's partition views read -6.7 ps (one endpoint,
``scan_in`` into lane 0) after the released repair and +0.4 ps after one
more round, with 18,241 cells, 33.5% utilization and 8.0% SLVT.  Its worst
paths at placement, grouped by unit, are the 16 ``scan_in`` ports into
``u_lane0`` (+0.4 to +13.9 ps), the register file's AXI paths and the
sequencer.  With ideal clocks these figures do not yet carry the
reference register's OCV of G1; the clock stage below does.

G1 on the clock stage: after the spine balanced the top's trees against
the partitions (mean register arrival 570.3 ps at SS), the 28 ``eq_rdata``
capture registers sat in three leaf groups 7.0 to 7.8 ps before the mean.
A BUFx4 ahead of each group moved them to +19.4 to +21.8 ps, past the
15 ps window, in a trial on release 1.0.1's partition views, so each group
now gets the fastest buffer first, swapped for the next slower one while
the group is early: one BUFx16f each put them at +11.1 to +12.4 ps.  The 64
``smp_data`` capture registers (named ``u_capture.beat_data*`` by
synthesis, behind the capture unit's clock gate) were already at +8.9 to
+12.5 ps and got none.  After the clock stage's repairs and legalization
the worst of them reads +16.9 ps at SS (``u_eq_port.eq_rdata_q[26]_reg``),
1.9 ps past the window.

First full pass
---------------

Each partition was routed, streamed and signed off while the top was
built; the top followed on the partitions' final views.  Both partitions
take the timing ECO on their routed databases in the grade.  The lane's
two rounds found no miss and passed it through.  The update partition's
first round read setup -1.7 ps at SS on one output port (the sign-off run
before the ECO read the same endpoint, ``tap_data[97]_reg`` to
``tap_data[97]``, at -1.7 ps), repaired it with 31 cells, routed on the
first attempt with no router marker, and its flow then read +2.6 ps.  The
tree builder's dummy loads with open outputs (two BUFx12 in the update
partition) stopped the ECO's clock repeater pass, which reads each
buffer's output net, so the grade's partition ECOs remove them first.

============================ ============================ ============================
Figure                       ``cma_lane_1200``            ``cma_update_1200``
============================ ============================ ============================
Sign-off                     SIGNOFF PASS, 27 checks      SIGNOFF PASS, 27 checks
Setup at SS (worst path)     +4.8 ps, ``cap_data_q[50]``  +2.1 ps, ``tap_data[16]``
                             to ``scan_out[2]``           to ``tap_data[16]``
Setup at SS, inside          +12.0 ps, ``u_stats``        +18.2 ps, ``u_correlation``
                             squarer                      product
Hold at FF                   +4.9 ps, ``scan_in[15]`` to  +9.3 ps, ``u_correlation``
                             a MAC's SI                   multiplier operand's SI
Clock insertion at SS        208 ps, skew 49.0 ps         181 ps, skew 36.6 ps
Port registers               21.9 ps from the mean        14.2 ps
IR drop                      0.65%                        0.93%
Utilization, final           55.9% (cells and macros)     61.0%
SLVT share, final            14.0%                        7.7%
Die                          10,508.5 um2                 3,432.8 um2
============================ ============================ ============================

The partitions' own checks on their final layouts all pass: floorplan and
SLVT, scan shift through every chain, the clock slew check at SS, TT and
FF in both modes (worst 51.0 ps in the lane, 45.1 ps in the update
partition, against 80), and the floorplan check's fixed-die case on a
faulty copy of the update partition (one row taller and 3.8 points fuller,
``tests/cases/checks/grade_run.sh``), which fails as it must on both
rules.  The four-state reset run and the tap latency check pass on the
grade's RTL.

The top's layout
~~~~~~~~~~~~~~~~

Setup at SS by stage of the top, as the flow reads it (the stages before
the ECO on estimates, the ECO rounds and the final stage on extracted
parasitics, with the constraints read again on the SPEF):

================ ============ ==================================================
Stage            Setup WNS    Worst
================ ============ ==================================================
placement        +0.4 ps      ``scan_in`` into ``u_lane0``, ideal clocks
clock tree       +5.2 ps      hold +4.8 ps at FF after 1,447 hold buffers
global route     -44.1 ps     ``scan_in[6]`` into ``u_lane0``; no overflow
ECO round 1, in  -35.0 ps     ``eq_rdata[27]``; hold -11.2 ps at FF, 37 slew
ECO round 2, in  -13.2 ps     279 cells changed by round 1, 328 nets routed
final            -5.3 ps      ``eq_rdata[4]`` to ``u_eq_port.eq_rdata_q[4]_reg``,
                              TNS -26.0 ps; hold +13.3 ps at FF
================ ============ ==================================================

Both ECO rounds routed on their first attempt with no router marker (round
2: 58 cells, 82 nets).  The first round twice stopped with GRT-0703 on the
setup repair's first move, a buffer removal beside ``eq_rdata[27]``; with
the input port nets held and no buffer removal in setup repair
(``flow/1200/cma_top/eco.tcl``) it went from -35.0 to +0.2 ps on its own
estimate before routing.

At global route the worst paths were the 16 ``scan_in`` ports into lane 0
in ``func`` (334 ps budget).  The port sits at (271, 0) um on the south
edge, lane 0's pin at (71, 183) um; the wire repeater that the clock stage
put at (207, 74) drove the last 246 um unbuffered, 152 ps of wire with
460 ps of slew at the pin, since the partitions' views give their pins no
slew limit, and global route's setup repair removed 8 buffers there.  In
a trial on that database, ``repair_design -max_wire_length 100`` took the
worst of those paths from -80.9 to -6.6 ps on placement estimates
(``scan_in[6]`` to +2.9 ps with four repeaters).  The ECO's repairs on
extracted parasitics closed them in this pass.

The worst remaining path is ``eq_rdata[4]`` into its capture register,
-5.3 ps: seven hold buffers (148 ps at SS) stand between the port and the
register, and on the final layout the 28 ``eq_rdata`` capture registers
arrive -3.8 to -0.3 ps against the registers' mean of 514.3 ps at SS, not
the +11.1 to +12.4 ps that the clock stage set on its estimates: the mean
fell by 52 ps from the clock stage (565.9 ps) to extraction, and the
equalizer port unit's tree less.  The 64 ``smp_data`` capture registers
stay at +7.3 to +11.3 ps.  So G1's offset holds for ``smp_data`` and not
for ``eq_rdata`` once routed: it has to be set again on extracted
parasitics, in the ECO, where the hold buffers can then be trimmed to
their 15 ps target with the register in place.

The top's tree at SS on the final layout: insertion 471.3 to 606.5 ps,
mean 514.3 ps, so its sinks spread over 135.2 ps (131.2 ps in release
1.0.1); the port registers lie within 23.7 ps of the mean
(``u_eq_port.eq_tap[16]_reg``); the worst clock-pin slew is 70.4 ps at
``spine_tap_u_lane2/A``.

Stage times of the top at 8 threads, beside the partitions' sign-off runs
and the CI run: placement 164 + 950 s, clock tree 536 s, global route
1,048 s, detailed route 1,473 s, ECO rounds 1,862 and 1,708 s, final
957 s, GDS 45 s.

Sign-off of the top, flat timing and the own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/cma_top_1200.toml`` at 12 threads in the grade's
tree: SIGNOFF FAIL, 27 passed, failed: slack (setup/func/SS -4.6 ps,
``eq_rdata[4]`` to ``u_eq_port.eq_rdata_q[4]_reg/D``, 7 of 4,154 endpoints
missing by 21.5 ps in all, every one an ``eq_rdata`` capture register).
Hold is +13.3 ps at FF and +15.6 ps at SS, the IR drop 1.81% (VDD) and
1.79% (VSS) against 2.0%, the port registers within 23.7 ps of the mean
(limit 41.7 ps), clock-pin slew 31.6 ps at TT, 0 DRC beyond stock, 0
router markers, power 114.4 mW with the partitions, and the levels check
passes on the partitions' runs.  The miss stands in ``signoff/pending``
under ``cma_top_1200`` with its figure.

Flat timing across both levels: func SS setup -4.6 ps (TNS -21.5 ps, the
same seven endpoints), hold +15.6 ps; func FF +88.3 / +7.7 ps; shift SS
+4,708.4 / +15.6 ps; shift FF +4,783.2 / +7.7 ps.  Flat hold inside the
lane reads 7.7 ps at FF against the lane's own +4.9 ps and the top's
+13.3 ps.  The clock slew check passes on the top at every corner and mode
(worst 70.4 ps at SS, ``spine_tap_u_lane2/A``); scan shift through all 16
chains of the top, the floorplan check and the SLVT share (13.7%) pass.
``scripts/make_signoff.sh`` with ``GRADE=1200`` counts 35 of 37 steps
passed; ``signoff_cma_top`` and ``flat_func_SS`` fail.

``scripts/flow_timing.tcl`` on the top's final database, beside this run:
with the constraints read again on the SPEF the flow reads the ten worst
port endpoints 0.6 to 0.7 ps below sign-off (-5.3 against -4.6 ps on
``eq_rdata_q[4]``, +0.3 against +0.9 ps on ``eq_rdata_q[7]``); as loaded,
before parasitics, it reads them 5.4 to 5.5 ps lower still.

What the review's findings showed
---------------------------------

- G1: the offset put every ``smp_data`` capture register 7.3 to 11.3 ps
  after the mean on the final layout, and those inputs pass.  The
  ``eq_rdata`` registers, set to +11.1 to +12.4 ps on the clock stage's
  estimates, arrive 3.8 to 0.3 ps before the mean once extracted, and
  seven of their inputs miss by up to 4.6 ps: the offset has to be set on
  extracted parasitics.  The flow and sign-off agree within 0.7 ps on those
  endpoints.
- G2: both partitions sign off at 833 ps with the derived budgets (561 ps
  inputs, 617 ps outputs); their worst pin paths are +4.8 ps (lane output)
  and +2.1 ps (update output), and flat timing meets every path across the
  partition pins.
- G3: with no spread target the top's sinks spread over 135.2 ps at SS, the
  clock slew check passes at every corner and mode (70.4 ps worst), and
  the top's own register paths meet setup at SS; its only misses are the
  ``eq_rdata`` port paths.
- G4: both partitions keep the released die (``die_area_um2`` 10,508.5 and
  3,432.8 um2, inside the locked windows), with utilization before repair
  at +0.1 and +0.0 points, and the fixed-die floorplan check fails on the
  faulty copy as it must.

Time of the grade's build
-------------------------

``make grade-1200`` was not run from a clean checkout in one go here: the
build was made stage by stage beside trials and a CI run.  Its stages add
up, on the longest chain, to the lane (2,466 s), then the top (9,177 s),
its sign-off run (about 5,400 s at 12 threads) and flat timing and the
clock slew checks (about 300 s): about 4.8 hours, with the partitions'
sign-off runs (13 and 33 minutes) beside the top's build.
