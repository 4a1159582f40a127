Acquisition engine specification
================================

The engine finds starting taps for the main equalizer of one line interface.
It captures a snapshot of 2,048 T/2-spaced samples of both polarizations,
runs batch CMA on it through a 2x2 butterfly of 15-tap complex FIRs, and
writes the converged taps into the equalizer's tap bank.  It is built in
ASAP7 at 1.06 GHz (943 ps) as two levels: four copies of the lane partition
``cma_lane`` and one update partition ``cma_update``, hardened on their own
and placed in the top ``cma_top``.  The top holds capture and power
normalization, the pass sequencer, the tap broadcast, the AXI4-Lite register
file and the equalizer tap port.

The reference model in ``model/`` implements every rule below bit for bit, and
the RTL must agree with it at every pass.  Ports and registers are specified
in the interface specification, which this document does not repeat.

Levels
------

============ ============== =========== ========================= ======================
Level        Module         Instances   Memories                  Cells (plan estimate)
============ ============== =========== ========================= ======================
top          ``cma_top``    1           none                      12,000 of its own
lane         ``cma_lane``   4           2 x ``fakeram_256x64``    22,000
update       ``cma_update`` 1           4 x ``fakeram7_64x28``    20,000
============ ============== =========== ========================= ======================

The sizing parameter is the number of complex MACs per lane, the macro
``CMA_MACS_PER_LANE`` in ``rtl/cma_defs.vh`` (planned 4, accepted 2, 4 and 8).
Every level reads it from that header, so the hardened partitions need no
parameter override.

Number formats
--------------

All values are two's complement unless marked unsigned.  ``sat_N(v)`` clamps
``v`` to the signed N-bit range, ``floor`` is an arithmetic shift right, and
``>>`` on a signed value means ``floor`` division by a power of two.

=================== ========================== ====================================================
Quantity            Format                     Rule
=================== ========================== ====================================================
sample ``s``        8-bit I, 8-bit Q           raw from the port, never scaled
tap ``h``           14-bit I, 14-bit Q         value ``h / 4096`` (range -2 to 2)
filter accumulator  28 bits                    exact sum of 30 complex products, cannot overflow
output ``y``        16-bit I and Q             ``y = sat_16(acc >> 6)``
modulus term ``d``  24 bits                    ``d = sat_24((yI^2 + yQ^2 - R2) >> 8)``
error ``e``         16-bit I and Q             ``e = sat_16((y * d) >> 12)``, each part
error energy        32-bit unsigned per lane   sum of ``(dx^2 + dy^2) >> 14``, saturating
output power        32-bit unsigned per lane   sum of ``(yI^2+yQ^2) >> 8`` for each output
gradient sum        28 bits per lane           saturating after every addition
correlation sum     28 bits per lane           saturating after every addition
pass energy ``E``   34-bit unsigned            sum of the four lanes' error energies
=================== ========================== ====================================================

The error energy is the CMA cost, the sum of the squared modulus terms of
both outputs.  A sum of ``|e|^2`` would weight each term by ``|y|^2``, so it
falls when the output gain falls and would reward a step that shrinks the
outputs.

The error is truncated (``floor``) in the frozen design.  The late change
replaces it by ``e = clamp(((y * d) + 2048) >> 12, -16383, 16383)``, rounding
to nearest and saturating at a fixed bound of 16,383; the reference model
carries both forms behind a switch.

Block and segments
------------------

One 64-bit beat carries two T/2 samples.  Bits 31:0 hold the even sample and
bits 63:32 the odd one, each as X I (7:0), X Q (15:8), Y I (23:16) and Y Q
(31:24).  Beat ``b`` (0 to 1,023) is word ``b mod 256`` of lane ``b / 256``, so
each lane holds 512 consecutive samples.  Within a lane, sample ``j`` is half
``j mod 2`` of word ``j / 2``.

Each lane computes 249 symbols, ``n`` = 0 to 248.  Symbol ``n`` uses the 15
samples ``2n`` to ``2n+14``, so its whole window lies inside the lane's own
segment and lanes exchange no samples.

Filter
------

For each symbol, with ``t = 2n + 14 - k`` and the complex product
``a*b = (aI bI - aQ bQ, aI bQ + aQ bI)``::

    acc_x(n) = sum over k = 0..14 of  hxx(k) * s_x(t) + hxy(k) * s_y(t)
    acc_y(n) = sum over k = 0..14 of  hyx(k) * s_x(t) + hyy(k) * s_y(t)

Both accumulators are exact.  The outputs are ``y = sat_16(acc >> 6)`` per
part.  The modulus term and error of each output follow the table above, with
``R2`` from normalization.

Gradient
--------

For each branch and tap index ``k`` a lane forms, in ascending ``n``::

    Gxx(k) = sum of e_x(n) * conj(s_x(t))     Gxy(k) = sum of e_x(n) * conj(s_y(t))
    Gyx(k) = sum of e_y(n) * conj(s_x(t))     Gyy(k) = sum of e_y(n) * conj(s_y(t))

with ``a * conj(b) = (aI bI + aQ bQ, aQ bI - aI bQ)``.  Each part is a 28-bit
accumulator that saturates after every addition, in ascending ``n``.  The
update partition adds the four lanes exactly (30 bits), giving ``G``, and
forms the candidate tap of each part with the step shift ``sh``::

    delta = (G + 2^(sh-1)) >> sh      (delta = G when sh = 0)
    h'    = sat_14(h - delta)

Power normalization
-------------------

Capture sums ``Psum``, the 28-bit unsigned sum of ``xI^2 + xQ^2 + yI^2 + yQ^2``
over all 2,048 samples.  The mean power per polarization is
``Pm = Psum >> 12`` and its exponent ``p`` is the index of the highest set bit
of ``Pm`` (0 when ``Pm`` is 0 or 1).  The exponent selects the centre tap
``c`` and the radius ``R2`` from the table below.  The table aims at an output
amplitude of 2,048 for a signal at the middle of the octave
(``c = 131072 / sqrt(1.5 * 2^p)``, clamped to 8,191, and
``R2 = c^2 * 1.5 * 2^p / 4096``, both rounded).

== ===== =========  == ===== =========
p  c     R2         p  c     R2
== ===== =========  == ===== =========
0  8191  24570      8  6689  4194630
1  8191  49140      9  4730  4194919
2  8191  98280      10 3344  4193376
3  8191  196560     11 2365  4194919
4  8191  393120     12 1672  4193376
5  8191  786240     13 1182  4191372
6  8191  1572480    14 836   4193376
7  8191  3144960    15 591   4191372
== ===== =========  == ===== =========

The gradient grows with the square root of the input power and the taps
shrink with it, so the starting step shift also follows the power:
``sh0 = min(30, MU_BASE + p)``.  A block at a quarter of the amplitude then
starts with a step shift four lower, and adapts at the same relative rate.

Warm start
----------

The four tap banks each hold 64 words in four regions of 16: region 3
(words 48 to 62) is the warm-start set and regions 0 to 2 hold the current,
candidate and best sets by pointer.  Word 15 of each region is never used.

If software has written any word of region 3 since reset (the warm flag), the
engine starts from that set, and software must then have written all 60 of
its words.  Otherwise the engine first writes the default warm-start set:
``hxx(7) = hyy(7) = (c, 0)`` and every other word zero.  It then copies
region 3 into region 0, so the warm-start set survives an acquisition.

Acquisition
-----------

A write of START to the control register begins an acquisition:

1. **Load.**  Capture raises ``smp_ready`` and accepts 1,024 beats, one a cycle
   while the source keeps ``smp_valid`` high, and sums ``Psum``.
2. **Normalization.**  The sequencer derives ``p``, ``c``, ``R2`` and
   ``sh0``, and the update partition writes the default warm-start set if
   needed and copies it into the current set (pointers: current 0,
   candidate 1, best 2, no best yet).
3. **Passes.**  Each pass is a filter phase on the current set followed by a
   gradient phase that writes the candidate set.  The decision rules below
   then run.
4. **Singularity check** once the energy has settled, and a restart of the Y
   taps where the check fires.
5. **Write-back** of the best set to the equalizer, with read-back, and then
   ``done``, the status code and ``irq``.

Configuration registers are sampled at START.  Writes to them during an
acquisition take effect at the next one.

Decision rules
--------------

The update partition holds the best energy ``Eb`` (34 bits, full scale
``2^34 - 1`` while there is no best set), a flag ``best_valid``, the halving
count ``hv``, the flag ``exclude`` and the region pointers.  After the gradient
phase of a pass with energy ``E``:

* An **excluded pass** (the pass after a restore) makes no comparison and no
  convergence test.  The current set becomes its candidate.
* Otherwise the pass **improved** when ``best_valid`` is 0 or ``E < Eb``.

  - If it improved, the current set becomes the best set (``Eb = E``,
    ``best_valid = 1``).  The energy has **settled** when ``best_valid`` was
    already 1 before the pass and ``Eb_old - E < (Eb_old >> CONV_SHIFT)``.
    Otherwise the candidate becomes the current set.
  - If it did not improve: when ``hv`` equals MAX_HALVINGS the energy has
    **settled** and the best set is kept.  Otherwise the best set is
    **restored** as the current set, ``hv`` rises by one, and the next pass is
    excluded.  That pass recomputes the gradient of the best set with the
    halved step, so its candidate always runs next.

The step shift of a pass is ``sh = min(30, sh0 + hv)``.  The pass count rises
by one after every pass, excluded or not.  Before each pass the sequencer stops
with status PASS_LIMIT when the pass count equals PASS_LIMIT.

A pass never ties with itself: the pass after a restore is excluded, so the
restored set cannot be judged against its own energy.

Singularity check and restart
-----------------------------

Once the energy has settled, a correlation pass runs the filter on the best
set, with the error buffer storing the outputs instead of the errors.  Each
lane then sums, for every lag ``l`` from -7 to +7 symbols and in ascending
``m`` (the later of the two symbol indices)::

    C(l) = sum of y_x(n) * conj(y8_y(n - l))     with y8 = sat_8(y >> 6)

over the symbols where both ``n`` and ``n - l`` lie in 0 to 248, as a 28-bit
saturating sum per part.  The update partition adds the lanes (30 bits) and
takes the output powers ``Px`` and ``Py`` (34 bits) of the same pass.  The
outputs are **singular** when, for some ``l``,
``C_I(l)^2 + C_Q(l)^2 > 4 * Px * Py``, strictly, so an all-zero block is never
singular.  The threshold is a correlation coefficient of one half.

When the outputs are singular the restart count rises by one.  If it then
exceeds RESTART_LIMIT, the engine stops with status RESTART_LIMIT.  Otherwise
the update partition rewrites the Y taps of the best set in place as the
orthogonal image of its X taps::

    hyy(k) = conj(hxx(14 - k))        hyx(k) = -conj(hxy(14 - k))

with negation saturated to 14 bits.  That set becomes the current set,
``best_valid`` is cleared and ``Eb`` set to full scale, ``hv`` returns to 0 and
``exclude`` is cleared.  The singular set is gone from the banks, so it can
never become best or be written back.  Passes then resume.

When the outputs are not singular, the best set is written back with status
CONVERGED.

Status codes
------------

==== ============== ==================================================
Code Name           Meaning
==== ============== ==================================================
0    NONE           no acquisition has finished since reset
1    CONVERGED      settled, not singular, best set written back
2    PASS_LIMIT     pass limit reached; best set written back if valid
3    RESTART_LIMIT  singular after RESTART_LIMIT restarts; nothing written
4    READBACK       the equalizer's read-back differed from the taps written
==== ============== ==================================================

Counts and reported figures
---------------------------

The correlation pass is not counted as a pass, and it leaves PASS_COUNT and
ENERGY alone.  ENERGY is the energy of the last counted pass, and
BEST_ENERGY is ``Eb`` when the acquisition stops.  The update partition makes
the restart on every singular test and the sequencer stops afterwards, so after
a stop with status RESTART_LIMIT the count reads RESTART_LIMIT + 1 and
BEST_ENERGY reads full scale.  With PASS_LIMIT at 0 the engine stops before
the first pass and writes nothing.

Each part of a gradient or correlation product is formed exactly (for example
``eI sI + eQ sQ``) and then added to its accumulator in one saturating
addition.

Write-back
----------

The update partition streams the best set twice over the tap bus, one tap index
every four cycles.  On the first sweep the equalizer port unit writes each of
the four branches (address ``16 * branch + k``), on the second it presents the
same addresses with ``eq_valid`` low and compares ``eq_rdata`` two cycles later.
A mismatch sets status READBACK.  ``done`` rises, and ``irq`` with it when
enabled, after the second sweep.

Schedule and cycle counts
-------------------------

With ``M`` complex MACs per lane, each MAC does one complex multiply a cycle.

Filter phase
  The update partition reads the current set at one address a cycle and
  broadcasts tap ``k`` of all four branches.  At M = 4 a lane does the four
  branch products of one tap for one symbol a cycle (15 cycles a symbol,
  3,735 in all).  At M = 8 two symbols share each tap word (125 symbol pairs,
  1,875 cycles; the unused symbol 249 is discarded).  At M = 2 each tap word
  is held for two cycles (7,470 cycles).
Gradient phase
  The buffers are single-port, so a cycle reads one error word and one new
  sample word.  At M = 4 a cycle does the four branch products of one symbol
  for one tap (249 cycles a tap, 3,735 in all).  At M = 8 a cycle takes taps
  ``k`` and ``k+1`` of one symbol with the previous sample word held in a
  register (8 sweeps, 1,992 cycles).  At M = 2 each tap takes two sweeps, one
  per output (7,470 cycles).
Correlation phase
  One output word is read a cycle, and each sweep covers M lags (4 sweeps of
  249 cycles at M = 4).

============== ======= ======== ======= =============== ================
M              Filter  Gradient MAC sum Limit (30,720/M Overhead allowed
                                        + 520)
============== ======= ======== ======= =============== ================
2              7,470   7,470    14,940  15,880          940
4              3,735   3,735    7,470   8,200           730
8              1,875   1,992    3,867   4,360           493
============== ======= ======== ======= =============== ================

The overhead of a pass covers the tap latency, the error unit's pipeline,
the last reduction, the decision and the phase handshakes.

Tap latency
-----------

The lane schedule assumes exactly five cycles from the tap-bank read edge E0
to the MAC operand register.

===== ==================================================
Edge  Register
===== ==================================================
E0    SRAM samples the address
E1    output register beside each bank
E2    ``tap_`` port register of the update partition
E3    broadcast register in the top, one per lane pair
E4    ``tap_`` input register of the lane
E5    MAC operand register
===== ==================================================

Reset
-----

``rst_n`` is asserted asynchronously and released synchronously.  A two-flop
synchronizer on ``axi_clk`` makes the ``axi_clk`` reset, and one register on
``clk`` takes its release for the top's ``clk`` logic, so both domains run from
the same ``axi_clk`` edge.  The partitions get the ``clk`` reset through one
register in the top and another at their own pin, so they leave reset two
``clk`` cycles after the top.  While ``rst_n`` is low, ``smp_ready`` and every
AXI ready and valid output are held low by a gate, and ``smp_ready`` stays low
until the partitions are out of reset.  In ``test_mode`` the synchronizer is
bypassed.

============== =============================================== ==================================
Domain         Cleared by the reset                            Leaves reset
============== =============================================== ==================================
``axi_clk``    AXI slave, dropping a transaction in flight,    synchronizer output, two
               register file to its reset values, ``done``     ``axi_clk`` edges after ``rst_n``
               and ``irq``                                     rises
top ``clk``    capture, normalization, sequencer, tap bridge   one ``clk`` edge later, on the
               and warm flag, equalizer port unit, status      same ``axi_clk`` edge
               code and counts
partitions     every valid bit, phase and handshake register   two ``clk`` cycles after the top
               of the lanes and the update partition
============== =============================================== ==================================

The minimum reset pulse is 8 ``axi_clk`` cycles (16 ``clk`` cycles).  That
covers the synchronizer, the two partition stages, and a clear of every
pipeline valid bit and handshake.  A reset aborts an acquisition, clears the
warm flag, the status code and every count, and leaves the tap banks' contents
unknown to software.

Clocks and modes
----------------

=========== ================================================ ========== ===========
Clock       Source                                           ``func``   ``shift``
=========== ================================================ ========== ===========
``clk``     port, core clock                                 943 ps     10 ns
``axi_clk`` port, the chip's synchronous divide-by-2 of      1,886 ps   10 ns
            ``clk``, rising edges aligned at the ports
=========== ================================================ ========== ===========

Both clocks are timed together, and a path between them is an ordinary
single-cycle path of 943 ps.  Setup uncertainty is 30 ps and hold uncertainty
8 ps in both modes, with 5% derates early and late, and 10% on the SRAM macros
because they have only a typical view.  Setup is signed off at SS (0.63 V,
100 C) and hold at SS and FF.  In ``shift`` the tester holds ``scan_en`` and
``test_mode`` at 1 and drives both clock ports at 100 MHz.

Each partition builds its own tree from its ``clk`` pin.  The top runs a spine
in the channel under the lane row with a balanced tap to each partition's
``clk`` pin, and balances its own registers against the partitions' insertion
delays, so that registers on both sides of a partition pin agree within 30 ps.
``axi_clk`` has its own small tree at the south edge, balanced to the ``clk``
registers it exchanges data with.  SRAM clock pins hang on the register tree.

The spine is built by script after the tree builder has made the top's own
trees.  A run of BUFx12f repeaters, at most 60 um apart, goes from the
``clk`` port along the update partition's west side to a root in the
channel, and three branch runs lead from it to taps beside the five clock
pins.  A partition's port registers lie a partition tree behind its pin: the
mean insertion of its tree plus the skew of its port registers against that
mean, from the partition's final clock report (about 190 ps at SS for the
lane).  The top's ``clk`` and ``axi_clk`` trees are then delayed at their
heads by BUFx4 stages until the mean arrival of their registers meets that
of the partitions' port registers within half a stage (12 ps) at SS.

Two units lie at the far ends of the register tree: the equalizer port unit
in the north-east corner and the capture unit on the west edge, where the
``smp_*`` ports arrive.  Hung on the register tree, their port registers
came 92 ps (``eq_valid``) and 68 ps (``smp_valid``) after the mean arrival
at SS, against the 47 ps that sign-off allows.  Each gets a tree of its own
instead: a root buffer at the centre of the unit's clock pins, fed from the
``clk`` port by a run of the spine along the south edge, and delayed at that
root until the unit's mean arrival meets the registers' mean.

Every pin of a clock tree is held to a transition of 80 ps, at every level
and in both modes (``set_max_transition -clock_path``).  The figure comes
from the tree's buffers at SS.  A BUFx12 driving a leaf load of 23 fF takes
37 ps with a 20 ps input edge and 51 ps with an 80 ps edge, and it
restores the edge to about 33 ps either way.  Two leaves that see the two edge
rates therefore differ by 14 ps, about half of the 30 ps setup uncertainty,
and a slower edge would give skew faster than the tree can be balanced
(24 ps at 160 ps).  80 ps is also under a tenth of the 943 ps period, which
keeps the high and low phases that the lockup latches and clock gates rely
on.  In a partition the tree stage splits a buffer whose loads lie more than
50 um from it (copies halfway to each group of far loads, fed from the
buffer's own input), and its fanout by count.  The top's own registers are
scattered over the channels, where the builder's last branches ran up to
210 um and splitting moved the long wires up a level and doubled the port
registers' skew.  There a group of loads farther than 50 um from its driver
gets a BUFx12f repeater halfway to it, which takes about the delay that it
saves on the wire, and the repeaters' own nets are read again.  The
project's clock slew check reads every tree pin on the final layout at SS,
TT and FF in both modes against the limit.

The spine plan holds the registers on both sides of a partition pin within
30 ps, and the top's port registers within 30 ps of its mean arrival.  It
does not bound the spread over all of the top's own registers.  On top-6
that spread was 78.2 ps at SS (flow report of the final layout), and with
the repeaters of the current tree it is 132.1 ps on the final layout of run
record signoff-10, with the port registers within 19.8 ps.
The spread is limited by the top's registers lying scattered over 537 um
of channels.  The builder balances each tree on its own estimates, and the
spine can only delay a tree at its head, so registers on short branches
(the reset and sequencing registers near the tree's root) arrive early.
Paths between such registers are repaired as ordinary timing.

Port budgets count from the mean clock arrival at the level's own registers,
so the insertion delay of the level's tree is not part of a budget.  The
equalizer port leaves 943 - 30 - 613 = 300 ps from the clock pin of an
``eq_*`` register to the pin, for clock-to-output and the output buffer.  The
chip's clock distribution must deliver ``clk`` to the equalizer aligned with
the engine's mean register arrival, and the integration notes say so.  The
top's port registers are held within 30 ps of that mean arrival, which an
early clock branch for the ``eq_*`` registers would break.

Sizing
------

The first synthesis of the lane (Yosys with ABC on the LVT SS libraries, the
SRAMs as black boxes) decided the MAC count.  The flow's own synthesis, with
Booth multipliers, Kogge-Stone carries and delay-driven mapping, counts more
cells and confirms the choice.

====== ======================= ====================== ============
M      Yosys and ABC (cells)   Flow synthesis (cells) Pass limit
====== ======================= ====================== ============
2      21,717                  26,894                 15,880
4      29,524                  37,039                 8,200
8      45,681                  56,211                 4,360
====== ======================= ====================== ============

M = 2 brings the lane nearest its planned 22,000 cells, so
``CMA_MACS_PER_LANE`` is 2.  A pass then takes 14,996 cycles from one filter
phase to the next, 884 under its limit.  The update partition synthesizes to
9,138 cells and the top's own logic to 7,021, well under the plan's estimates
of 20,000 and 12,000, because the plan assumed about 0.10 um2 a cell and
wider arithmetic.  No logic is added to reach a size.

Floorplan
---------

Aspect ratios are width to height.  Utilization counts standard cells with
scan flops, taps and macros over the core, measured on the placed database
before timing repair.

Every macro, SRAM or partition, has its origin on the 0.048 um grid of the
M4 and M5 tracks, because its pins sit on tracks counted from its own
origin.  Placed on the row and site grid instead, the SRAM pins were up to
36 nm off their tracks, and the router could reach them only by jogs and
vias on the pins.

The outlines below are those of the frozen netlist (see RTL freeze), each
sized by the floorplan script from the plan's utilization and aspect ratio.

=========== ==================== ==================== ============== ======
Level       Die (um)             Core (um)            Utilization    Pins
=========== ==================== ==================== ============== ======
lane        125.550 x 83.700     122.850 x 81.000     51.7% (52%)    286
update      58.590 x 58.590      55.890 x 55.890      55.5% (55%)    457
top         537.840 x 268.920    532.440 x 263.520    set by the row 268
=========== ==================== ==================== ============== ======

The lane is wider than the plan's 102 x 68 um because it has more cells than
the plan's area estimate.  The top follows the lane row: four lanes of
125.55 um with three channels of 10.0 um fill the core's width, and the 2:1
outline sets the height.

In the lane the sample buffer sits in the north-west corner, mirrored so that
its pins face east into the core, and the error buffer in the north-east
corner in R0 with its pins facing west.  The error unit has a fence just west
of the error buffer at half density, which leaves room for the late change.
The MACs and the sample window fill the middle, and all 286 pins are on the
south edge (0.43 um a pin), with ``grd_`` at the middle so that lanes 0 and 3,
and lanes 1 and 2, are equally far from the update partition.

In the update partition the four tap banks form a 2 x 2 block at the centre
of the north edge, the west column in R0 and the east column in MY, back to
back, so every bank's pins face open core.  The north edge carries ``tap_``,
``grd1_``, ``grd2_`` and ``clk`` (184 pins on 58 um), the west edge ``grd0_``,
the east edge ``grd3_``, and the south edge ``seq_``, ``cfg_``, ``sts_``,
``tw_``, reset and scan.

In the top the lanes sit in a row along the north edge, all in R0, and the
update partition is centred 10.0 um below the row.  Capture is fenced at the
west edge below lane 0, the equalizer port unit at the east edge below lane 3,
the register file and AXI slave at the south edge below the update partition,
and the sequencer beside the update partition's west edge.  The capture and
equalizer port fences sit in the corner under their end lane, at 20% density
and three times as tall as deep, with the ``smp_`` and ``eq_`` pins centred on
them; fences that ran the height of the die let the units' registers spread
over 180 um and gave their clock trees leaf nets of 90 um (run record top-2).

Port budgets
------------

The top's budgets are the specification's: 424 ps on ``smp_*``, 613 ps on
``eq_*``, 755 ps of ``axi_clk`` on ``s_axi_*``, ``done`` and ``irq``, 377 ps
(40% of ``clk``) on the scan ports in ``func`` and 4.0 ns on every port in
``shift``, with minimum delays of 0, all from the mean clock arrival at the
registers.

Every partition data pin is registered on both sides.  Inside the partition an
input needs a pin buffer (about 40 ps), up to 120 ps of hold cells and the
flop's setup (31 ps), 191 ps in all, and an output needs clock-to-output
(75 ps), a buffer and a short wire, about 135 ps.  The partitions therefore
keep 300 ps of each pin path after the 30 ps uncertainty, and every pin gets
an input and output delay of 613 ps (65%) with a minimum of 0.  That leaves the
top 75 ps of clock-to-output, 30 ps of skew and up to 508 ps of wire, which
covers the longest hop of the tap broadcast (about 200 um).

Power
-----

The 3% static drop is shared as 2.0% for the top and 1.0% inside each
partition, because the drops of the two levels add.  The partitions have M1
and M2 rails, M5 and M6 straps and supply pins on M6.  The top distributes
power on M8 and M9 with M7 straps that cross each partition at about its own
strap pitch, fed at modelled bumps on a 50 um pitch for each rail, each bump
given as feed points across its 16 um pad.  For the analysis each 256x64 takes
2.0 mW and each 64x28 0.6 mW.

A partition's current enters the top's grid along its M6 pins, so most of
the top's drop lies in the straps above the partitions.  The top's M7 straps
are 0.544 um wide, the widest that the layer's width table allows.  Its M8
straps are 2.0 um wide on a 12.5 um pitch and its M9 straps 3.2 um on 25 um,
both at the wide-metal spacing of 1.0 um, and the bumps sit on every other M9
strap of their rail.  The top's lower grid stops 0.5 um short of each
partition, half the placement halo, so that the rails of the rows beside a
partition keep their vias.

Scan
----

Every register is a scan flop except the two reset synchronizer flops.  Each
level has 16 chains, stitched by location after global placement.  The top's
chains run as the RTL gives them, from ``scan_in`` through lanes 0 to 3 and
the update partition, and then through the top's own segment to
``scan_out``: its ``clk`` flops, a lockup latch clocked by ``clk`` and its
``axi_clk`` flops.  Stitching therefore rewires only the top's own scan
outputs, and every partition pin keeps the net that the RTL gives it, which
the equivalence and RTL comparisons require.  The scan ports are in the RTL of every level, so
the abstract views and the RTL agree.  At the top, the ``clk`` segment of each
chain is sized so that the whole chains differ by at most one flop: the
lanes' last two chains are one flop shorter than the others.

Timing ECO
----------

The top's routed database takes two rounds of timing ECO before its fill
(``flow/lib/eco.tcl``).  A round extracts the database, repairs slew,
capacitance, hold (to 15 ps) and setup on those parasitics, legalizes only the
new and resized cells and routes the nets whose pins changed.  Clock
repeaters that the resizer left beside their driver move to the middle of
their wire first, ahead of the repairs, so that a round repairs against the
clock that it routes.  The second
round repairs what the first round's routing left, and passes its input
through when nothing misses.  The estimates of the earlier stages read the
top's register tree 60 to 80 ps slower than extraction does, so hold that
they repaired did not hold on the routed layout (run record top-2).  The
top's global route stage therefore repairs hold to 25 ps, so that most of
the hold buffers are placed and routed with the rest of the design, and the
ECO adds few cells beside routed ones (run record top-4); 40 ps needed more
buffers than the resizer's limit.

A round reads the constraints again once the SPEF is in, because the I/O
delays are counted from the register nearest the mean clock arrival, and
read before any parasitics that choice fell 18 ps off the mean on the top
(run record timing-1).  Before it routes, a round also takes the wires off
every kept net whose wire is joined on one of its own pins at a gcell line.
A later router worker whose box ends on that line takes the pin as a term
without any of its access points, and stops with DRT-1231 (run record
eco-2).  If the router still stops on a pin without an access point, the
named cell's nets lose their wires and a fresh session routes again.

The top times its paths into the partitions from the partitions' views, and
flat timing reads hold on some of them up to 7.9 ps worse than the top does
(run record top-4).  In the ECO the partitions' clock pins therefore carry
18 ps of hold uncertainty, 10 ps over the constraints' 8
(``flow/cma_top/eco.tcl``): those links are repaired to 25 ps, and a round
whose input leaves one under 10 ps repairs it.  The stage reports of the
ECO read hold with that uncertainty; the final stage and sign-off read it
with the constraints' own.

RTL freeze
----------

The RTL is frozen from commit ``5e2be28``, after the first sign-off runs of
the partitions.  The last changes before it made every RTL assertion wait
for the shortest reset after power-up, because the gate-level runs from
random starts failed on them, and dropped a hierarchical reference that
neither RTL reader accepted (run record signoff-1).  From here on an RTL change
needs a reason from a report, a review or a failing test, and the outlines
above are the ones the limits may fix.

The 1.2 GHz grade
-----------------

A second speed grade of the engine closes at 1.2 GHz (833 ps) at SS, as a
drop-in for the same place on the chip.  Release 1.0.1 stays as released;
the grade has its own flow files, configurations and build
(``make grade-1200``).

What stays as released: the function, with the late change's rounding and
clamp (``e = clamp(((y * d) + 2048) >> 12, -16383, 16383)``) in the grade's
RTL from the start; ``CMA_MACS_PER_LANE`` = 2, so a pass stays within
15,880 cycles and a load within 1,024; the five-cycle tap latency and the
one-cycle saturating accumulate; modes, corners, uncertainties, derates,
the 32% SLVT cap, layers, the IR split, 16 scan chains a level and the
80 ps clock-path transition limit (under a tenth of 833 ps); every outline,
macro place and pin of the three levels; and the bench that judged release
1.0.1, with the late change's test patch.  The grade's RTL is the released
RTL with the late change's RTL patch applied; no other RTL file differs.

=========== ====================== ========== ===========
Clock       Source                 ``func``   ``shift``
=========== ====================== ========== ===========
``clk``     port, core clock       833 ps     10 ns
``axi_clk`` port, divide-by-2      1,666 ps   10 ns
=========== ====================== ========== ===========

The uncertainties are those of release 1.0.1, 30 ps for setup and 8 ps for
hold, so the chip keeps the two clocks aligned within 8 ps, the hold
uncertainty that the constraints carry.

Top port budgets, each rounded so that none is kinder than its share of the
period, all from the mean clock arrival at the registers with minimum
delays of 0:

======================= ================== ===========
Ports                   Share              Delay
======================= ================== ===========
``smp_*``               45% of ``clk``     375 ps
``eq_*``                65% of ``clk``     542 ps
``s_axi_*``, ``done``,  40% of ``axi_clk`` 667 ps
``irq``
scan ports in ``func``  40% of ``clk``     334 ps
every port in ``shift`` 40% of 10 ns       4.0 ns
======================= ================== ===========

``rst_n`` is bounded by one ``clk`` period, 833 ps.

**Capture registers against the mean.**  A port delay counts from the
register nearest the mean clock arrival, launched late with no common-path
credit, so a capture register at the mean still carries about 76 ps of OCV
against it at SS.  The ``eq_rdata`` inputs then leave 833 - 30 - 542 = 261 ps
less that OCV, about 167 ps of data path with setup.  The ``eq_rdata`` and
``smp_data`` capture registers are therefore clocked 0 to 15 ps after the
mean at SS: after the spine's balance, the clock stage puts a BUFx4 (about
15 ps at SS) ahead of each of their leaf groups whose earliest register is
still before the mean, until none is.  They are listed under the top's
``[[timing.offset]]``.  Their hold, with minimum input delays of 0, is
repaired to the 15 ps target at FF on extracted parasitics by the timing ECO.

**Partition pin budgets.**  A partition's run refers its pin budgets to
its register nearest the mean, launched late and captured early, so its
share of a pin path is its own cells plus the 30 ps port-skew limit plus
the OCV over its own insertion, about 10% of its 180 to 204 ps at SS:

========= ========================================= ====== ===========
Pin       Cells                                     Share  Delay
========= ========================================= ====== ===========
input     buffer 40 + hold cells 120 + setup 31     242 ps 561 ps
          = 191, + skew 30 + OCV 21
output    clock to output 75 + buffer 40 + wire 20  186 ps 617 ps
          = 135, + skew 30 + OCV 21
========= ========================================= ====== ===========

The delays are 833 - 30 - share, and the top keeps 833 - 30 - 242 - 186 =
375 ps of wire between two partition registers, against hops of at most
about 150 um.

**Floorplan.**  The partitions are fixed-die floorplans on the released die
and core (lane 125.55 x 83.70 um, update 58.59 x 58.59 um): the grade's
floorplan script places the released macros, regions, keep-outs and pins
on that die instead of sizing an outline from the synthesized area.  The
floorplan check holds the outline and reports utilization on the placed
database before repair beside the released 51.7% (lane) and 55.5%
(update); more than 3 points of growth fails it, since past that the grade
needs a new outline.  The top's outline follows the lane row and is the
released 537.84 x 268.92 um.

**Vt and sizing.**  The layout stages may resize the scan flops (SDFHx1 to
x4, LVT or SLVT), since the lane's worst paths at 833 ps began with a
SDFHx1's clock-to-output into a wide operand fanout.  Synthesis still keeps
scan flops out of the logic.  The SLVT share stays within 32% at every
level.

**Clock tree.**  The top's sinks spread over 131 ps in release 1.0.1, and no
tree met both a small spread and the 80 ps transition limit, because the
top's registers lie over 537 um of channels.  The grade keeps the 80 ps limit
and sets no spread target; the port registers sit against the mean as
above, and the top's own register paths are timed on the propagated tree
as built.

**Power.**  Power scales with the clock, so the drop analysis takes 2.27 mW
for each active 256x64 and 0.68 mW for each 64x28 (the released 2.0 and
0.6 mW times 943/833).
