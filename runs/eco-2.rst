eco-2: the top ECO's stop on a pin, its reference register, one shared copy
===========================================================================

The first timing ECO round of the top (``5_3_eco``) stopped in its first
detailed route on the same pin in every build at 8 threads, and passed only
on its fallback.  We found the cause in the wiring that the round keeps,
fixed it in ``flow/lib/eco.tcl``, and made the round read its constraints
again once the clock tree is extracted.  The repair procedures that the top
ECO and the lane's rounding ECO both use now stand once, in
``flow/lib/eco_timing.tcl``.  Every run started from the closed databases of
run record signoff-6 (``5_2_route.odb`` of the top, ``6_final.odb`` of the
lane) in folders of their own, with the partitions' views of that build.

The stop
--------

Run again with each attempt's input kept, the round repeated the closed
build exactly: 597 cells added or resized, a first route that stops, a
second that ends at 0 markers, and a ``5_3_eco.odb`` equal byte for byte to
the closed one.  Pin access found every pin (``#stdCellPinNoAp = 0``), and
the router stopped in its third pass::

    [INFO DRT-0195] Start 2nd optimization iteration.
        Completing 20% with 170 violations.
    [ERROR DRT-1231] Pin u_capture.square_q\[7\]_reg/D does not have access point

Nothing that the round changed touches the flop.  Its five nets have the same
pins and the same wires in ``5_2_route.odb``, in the round's input and in
the first attempt's input, and the nearest cell that the round added or
resized (``hold5436``) stands 14 um away.  The cause is the wire of ``D``
itself.  The pin is an M2 bar from x = 17.078 to 17.230 um with an M1 stub
at 17.190 um, and its preferred access point lies at x = 17.109 um.  The
net ``_0626_`` (``u_capture.cell_2513/Y`` to ``D``) reaches it along M2 in
two pieces that meet at x = 17.100 um, on the pin::

    M2 (15.633 138.357) to (17.100 138.357), extended end
    M2 (17.100 138.357) to (17.109 138.357), plain start

17.100 um is gcell line 30 (0.57 um gcells).  The router cuts a wire where
its worker's box ends, and the detailed route of stage 5_2 left this joint
there.  A route over kept wires runs its first three passes as an
incremental route, with worker boxes of 7 gcells at offsets of 0, -2 and -5
gcells, so only the third pass has box edges on lines 2 modulo 7, line 30
among them.  Its worker from x = 13.110 to 17.100 um takes ``D`` as a term
of ``_0626_``, because the plain end of the kept piece touches the pin
inside its box, and then finds none of the pin's access points inside the
box, since they all lie right of it.  That is DRT-1231.  The fallback cured
it because it took the wires off the flop's nets, ``_0626_`` among them,
and moving the flop had moved nothing (run record release-1).

The closed ``5_2_route.odb`` holds eight such joints, a plain wire point on
a gcell line on a pin of its own net:

==================== ====================================== =========================
Net                  Pin                                    Joint (um)
==================== ====================================== =========================
``_0576_``           ``u_capture.square_q[69]_reg/D``        M2 14.820, 165.897
``_0626_``           ``u_capture.square_q[7]_reg/D``         M2 17.100, 138.357
``net1212``          ``u_norm.table_load_reg/SE``            M2 29.070, 118.845
``net1230``          ``u_capture.smp_valid_q_reg/SE``        M2 29.070, 160.335
``net1237``          ``u_capture.square_q[114]_reg/SE``      M2 26.790, 167.355
``net1302``          ``cap_data[11]_reg/SE``                 M2 342.000, 180.855
``net3411``          ``u_sequencer.cell_221/B``              M2 232.560, 128.601
``net4436``          ``cap_data[119]_reg/SI``                M2 182.400, 179.937
==================== ====================================== =========================

``u_sequencer.cell_221/B`` is the pin of the earlier stop on the
restitched top (run record top-7).  Another 18 wires end on gcell lines on
partition pins, with extended ends only, which the router does not take as
pin contacts.  A worker after the first pass runs only where markers are
left, so most joints never matter.  The round's rerouted nets leave
markers all over the die (170 after its second pass), and one of them lay
in the worker across this joint.

The fix
-------

Before the detailed route, the round now lists every kept wire with a
plain point on a gcell line that lies on a pin of its own net, and routes
those nets again with its own (``pin_joint_nets`` in ``flow/lib/eco.tcl``,
under 2 s on the top).  The fallback for a stop that remains keeps only
what a recorded case showed to work: the named cell's nets lose their
wires and a fresh session routes again.  The padding and legalization of
the named cell are gone, since they moved nothing in release-1 and padding
did not prevent the stop in top-7.  Each attempt's input now stays beside
its log as ``5_3_eco_placed_N.odb``.  The round's own padding of one site
around its moving cells is unchanged, and its comment no longer says that
it prevents the stop.

The reference register
----------------------

The constraints count the I/O delays from the register nearest the mean
clock arrival when they are read, and ``load_stage`` reads them before any
parasitics.  ``extract_corners`` now reads them again after the SPEF, then
the level's ECO settings (``flow/cma_top/eco.tcl``), with propagated clocks.
On the round's input with its own SPEF:

================ ===================================== =====================================
Clock            First reading                         After the SPEF
================ ===================================== =====================================
``clk``          ``u_tap_bridge.tw_addr[0]_reg/CLK``   ``u_capture.square_q[53]_reg/CLK``
``axi_clk``      ``u_regs.ar_addr[0]_reg/CLK``         ``u_regs.s_axi_rdata[24]_reg/CLK``
================ ===================================== =====================================

``write_sdc`` before and after gives files that differ in 526 lines (326
delays on ``clk``, 200 on ``axi_clk``), and once the reference pins are
replaced by one name the two files are identical.  The partitions' 18 ps of
hold uncertainty survived the second reading, and reading the SPEF once
more changed no slack.  The new reference register is clocked about 19 ps
earlier at SS and 17 ps earlier at FF:

================================== ============== ==============
Slack on the round's input         First reading  After the SPEF
================================== ============== ==============
Setup at SS, worst                 +1.5 ps        +20.6 ps
``eq_rdata_q[19]_reg/D`` hold, FF  +55.4 ps       +38.2 ps
``eq_tap[0]`` setup at SS          +179.8 ps      +160.6 ps
``eq_tap[0]`` hold at FF           +31.1 ps       +48.4 ps
================================== ============== ==============

So the old reading was 19 ps pessimistic for setup on the inputs and 17 ps
optimistic for their hold, and the other way round on the outputs.  The
round with the new reading repairs five more hold endpoints (253 against
248) with five more buffers, one each on ``smp_data[23]``, ``[25]``,
``[29]``, ``[30]`` and ``[31]``.  It removes none.  The six hold buffers
on ``eq_rdata[19]`` were placed by the clock tree stage, which reads its
constraints on the estimated tree, and the ECO adds no buffer on that path
with either reading.

Results
-------

The rounds ran one at a time at 8 threads on the shared machine, in
``build/h_eco/r0`` (the closed flow), ``r1`` (the joint fix alone) and
``r2`` (both fixes).  Figures come from ``reports/5_3_eco_route.txt``,
``5_3_eco.txt`` and ``5_4_eco_*``:

================================ ================== ================== ==================
Round 5_3_eco                    Closed flow        Joints             Joints and
                                                                       reference
================================ ================== ================== ==================
Misses before                    hold -20.6 ps SS,  same               same
                                 -21.9 ps FF,
                                 35 slew
Setup at SS before the repair    +1.5 ps            +1.5 ps            +20.6 ps
Hold endpoints repaired          248                248                253
Hold buffers added               489                489                494
Cells added, resized or moved    597                597                602
Nets routed again                514                517                522
Pin joints routed again          --                 8                  8
Route attempts                   2                  1                  1
Router markers                   0                  0                  0
Setup at SS after                +1.6 ps            +1.6 ps            +20.0 ps
Hold at FF after                 +7.5 ps            +7.5 ps            +7.5 ps
Hold at SS after                 +18.1 ps           +18.1 ps           +18.0 ps
Run time, peak memory            3,052 s, 19.0 GB   1,493 s, 19.1 GB   2,299 s, 19.2 GB
Round 5_4_eco                    nothing to repair  nothing to repair  nothing to repair
================================ ================== ================== ==================

The hold figures carry the 18 ps of uncertainty at the partitions' clock
pins.  The setup slack after the round with both fixes (+20.0 ps) is close
to the +21.4 ps that sign-off read on the closed top (run record
release-1), where the old reading gave +1.6 ps.  The run times differ with
what else ran on the machine.  The route of the round with both fixes::

    eco cells         602
    eco nets          522
    pin joints        8
    route attempts    1
    router markers    0
    misses after     none

One copy of the repeated work
-----------------------------

``extract_corners``, ``misses`` and the final in-session extraction
(``extract_final``) now stand in ``flow/lib/eco_timing.tcl``, which both
ECO scripts source, and both make stages name it.  The lane's rounding ECO
ran in ``build/h_eco/lane`` as make runs it, at 4 threads.  Its report is
identical to that of signoff-6::

    cells removed     581
    cells added       729
    cells resized     0
    cells moved       0 (0.00 %)
    round 1 before: no misses

``6_final.def`` and ``6_final.v`` are equal to the closed ones, and
``6_final.spef`` differs only in its date line.  The second reading moves
the lane's reference from ``u_error.modulus[0]_reg`` to
``u_error.modulus[22]_reg`` on the routed edit, but the worst slacks stay
at +23.6 ps setup and +6.5 ps hold at FF, so its round finds nothing to
repair, as before.  The ``6_final.odb`` bytes differ from the closed ones
from offset 21.4 MB on, and so do those of a run of the unchanged script
(``build/h_eco/lane0``), while its DEF, netlist and report are equal.  The
database file is therefore not repeatable byte for byte, and its content is
unchanged.

Not checked
-----------

No sign-off run, flat timing or finish stage was made on the new rounds'
databases.  The lane's closed database holds 20 pin joints of the same
kind, and its rounding ECO routed clean beside them.  Its route was left
as it is, since its result must not change.  The global route stage also
reads its constraints before any parasitics, and was not changed here.  We
tried twice to dump the router's workers around the pin in its third pass,
and both sessions ended before that pass on the shared machine, the first
at its memory limit.  The worker's box above therefore follows from the
router's pass table and the gcell grid, not from a dump.
