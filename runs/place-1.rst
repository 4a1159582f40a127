place-1: every level through placement at 943 ps
================================================

Each level was synthesized at full size and placed on its scripted floorplan
(``make``), with scan flops swapped in and 16 chains stitched, clock gates in,
ideal clocks, 5% derates early and late, 10% on the SRAMs and 30 ps of setup
uncertainty.  Setup is read at SS and hold at FF from the stage's own report
(``build/NAME/reports/3_place.txt``).

The first placement of the lane missed by 134 ps::

    Startpoint: u_stats.modulus[0]_reg
    Endpoint: u_stats.partial_middle[24]_reg
         3    4.8   62.0   79.8   79.8 v u_stats.modulus[0]_reg/QN (SDFHx1_ASAP7_75t_L)
         9   10.0   50.3   56.1  135.9 v fanout11625/Y (BUFx2_ASAP7_75t_L)
        16   13.4   63.9   61.6  197.5 v fanout11623/Y (BUFx2_ASAP7_75t_L)
    ...
                                -134.0   slack (VIOLATED)

Every failing endpoint was the register after a multiply done in one cycle
(the statistics unit's 12 x 13 slices of ``d^2``, the MACs' 16 x 8 products,
the error unit's squarer and ``y * d`` slices), 25 to 29 cells deep, with a
fan-out tree of 160 to 270 ps on the operand bits in front.  An earlier round
had also found the MAC's A operand muxed after its register, so that one
select fanned out to every multiplier bit.

We split every multiply into 8 x 8 products (8 x 9 where the low byte is
unsigned), registered, and added the shifted slices in the stage that already
followed, so no latency changed.  Operand registers that fed every slice got
a copy a slice, each with its own clock gate (synthesis merges equal
registers on one clock).  The tap word is now selected into the MAC's A
operand register itself.

========================= ============ ================ =================
Lane                      Before       Slices only      Slices and copies
========================= ============ ================ =================
setup WNS at SS           -134.0 ps    -16.7 ps         +5.7 ps
setup TNS at SS           -2,078 ps    -28.1 ps         0
hold WNS at FF            -10.5 ps     -12.5 ps         -1.3 ps
synthesized cells         26,894       29,198           28,739
placed cells              27,442       29,655           29,173
utilization               52.8%        53.0%            52.7%
SLVT share                17.7%        10.1%            10.4%
========================= ============ ================ =================

The worst lane path is now the error unit's squarer
(``u_error.square_in[6]`` to ``u_error.slice_low[14]``, +5.7 ps), which still
reads the shared ``y_hold`` register through about 300 ps of buffers; a copy
a slice is the next step if the clock tree takes the margin.  In the update
partition the worst path is the step shift into the candidate's rounding
(``step_shift[0]`` to ``u_candidate.delta[10]``, +33.1 ps).

Placement also needed ``repair_timing`` after ``repair_design``: without it
the lane read -351 ps, the update +32 ps and the top -184 ps.  The remaining
hold misses before the clock tree are all at SRAM inputs, and hold is
repaired after the tree.

Not checked in this run: clock trees, routing, parasitics, hold after a tree,
IR drop.

Final figures of this run:

=========== ========= ===== ===== ============ =========== ======
Level       WNS (ps)  TNS   Hold  Placed cells Cell area   SLVT
=========== ========= ===== ===== ============ =========== ======
cma_lane    +5.7      0     -1.3  28,044       3,877 um2   10.4%
cma_update  +33.1     0     -10.7 9,277        1,394 um2   9.0%
cma_top     +3.3      0     +9.9  7,786        1,572 um2   8.0%
=========== ========= ===== ===== ============ =========== ======

Placed cells leave taps out.  With four lanes the engine holds 129,239 placed
cells and 12 SRAMs.  The top's worst path runs from ``rst_n`` through the
reset gate to ``s_axi_arready`` (+3.3 ps), the one combinational port path,
which the specification asks for so that no handshake completes in reset.
