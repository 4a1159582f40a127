Interface specification
=======================

This is what the engine shows at its ports, at its partition pins and in its
registers, fully enough to verify from.  The algorithm and its number formats
are in the acquisition engine specification.  Every port of every level is
synchronous to the rising edge of ``clk`` unless the table says otherwise.

Top ports
---------

=============== ===== ====== ======== ============================================ ==========
Port            Dir   Width  Clock    Meaning                                      Edge
=============== ===== ====== ======== ============================================ ==========
``clk``         in    1               core clock, 943 ps                           south
``axi_clk``     in    1               ``clk`` divided by 2, rising edges aligned   south
``rst_n``       in    1      async    reset, active low                            south
``smp_valid``   in    1      clk      a beat is offered                            west
``smp_data``    in    64     clk      two T/2 samples of both polarizations        west
``smp_ready``   out   1      clk      the engine takes the beat                    west
``eq_valid``    out   1      clk      write ``eq_tap`` at ``eq_addr``              east
``eq_addr``     out   8      clk      tap address, ``16 * branch + k``             east
``eq_tap``      out   28     clk      tap word, Q in 27:14, I in 13:0              east
``eq_rdata``    in    28     clk      tap word at ``eq_addr`` of two cycles before east
``s_axi_*``     --    --     axi_clk  AXI4-Lite slave, 8-bit address, 32-bit data  south
``done``        out   1      axi_clk  the last acquisition has finished            south
``irq``         out   1      axi_clk  interrupt, level                             south
``test_mode``   in    1               scan test, 0 in functional operation         south
``scan_en``     in    1      clk      scan shift enable                            south
``scan_in``     in    16     clk      scan chain inputs                            south
``scan_out``    out   16     clk      scan chain outputs                           south
=============== ===== ====== ======== ============================================ ==========

The AXI4-Lite ports are ``s_axi_awaddr[7:0]``, ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_araddr[7:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``,
``s_axi_rvalid`` and ``s_axi_rready``.  Branches are numbered 0 (hxx),
1 (hxy), 2 (hyx) and 3 (hyy).

Sample capture
~~~~~~~~~~~~~~

``smp_ready`` is high only while an acquisition is loading, and falls after
the 1,024th beat has been taken.  A beat is taken in a cycle where both
``smp_valid`` and ``smp_ready`` are high.  The source may stall at any time.
With no stall, the first and last beats are taken 1,023 cycles apart, so a
block loads in 1,024 cycles.  While ``rst_n`` is low ``smp_ready`` is low at
once, and it stays low after reset until an acquisition starts.  It rises by
the time the START's write response is offered.

Equalizer tap port
~~~~~~~~~~~~~~~~~~

During write-back the engine drives 60 cycles with ``eq_valid`` high, one for
each branch and tap index, in the order ``k = 0..14`` and, within each ``k``,
branches 0 to 3.  It then presents the same 60 addresses in the same order
with ``eq_valid`` low and compares ``eq_rdata`` two cycles after each address
with the word written there.  Other cycles have ``eq_valid`` low.  Every
``eq_*`` output comes straight from a register at the east pins, and
``eq_rdata`` is registered at the pins.

Status outputs
~~~~~~~~~~~~~~

``done`` rises when an acquisition finishes and falls when the next one starts.
``irq`` is ``done``'s pending flag ANDed with IRQ_EN.  Both are registered on
``axi_clk``.

Registers
---------

Offsets are bytes.  Reserved bits read 0 and ignore writes.  Every write is a
whole word (``s_axi_wstrb`` is ignored).  An offset not in this table gives
SLVERR and no effect.  A write to a RO register gets OKAY and has no effect.

====== ============== ==== ======= =============================================================
Offset Name           Acc  Reset   Fields
====== ============== ==== ======= =============================================================
0x00   CAP            RO   --      7:0 MACS_PER_LANE, 15:8 taps (15), 23:16 lanes (4)
0x04   CTRL           WO   0       0 START: write 1 to start an acquisition; a write with bit 0 clear
                                   has no effect and gets OKAY, idle or busy; a read returns 0 with OKAY
0x08   STATUS         RO   0       0 busy, 1 done (reads as the ``done`` output), 5:2 status code,
                                   6 taps written: the last acquisition wrote its best set to the
                                   equalizer (CONVERGED, PASS_LIMIT with a best set, READBACK),
                                   7 warm flag; the status code and bit 6 change only when an
                                   acquisition stops, and START does not clear them
0x0C   IRQ_EN         RW   0       0 enable ``irq``
0x10   IRQ_STATUS     RW1C 0       0 pending: set when an acquisition finishes
0x14   PASS_LIMIT     RW   64      7:0 passes before the engine stops
0x18   RESTART_LIMIT  RW   2       3:0 restarts allowed
0x1C   MU_BASE        RW   8       4:0 step shift base; ``sh0 = min(30, MU_BASE + p)``
0x20   CONV_SHIFT     RW   6       4:0 settle when the gain is below ``Eb >> CONV_SHIFT``
0x24   MAX_HALVINGS   RW   4       3:0 step halvings before the energy counts as settled
0x28   PASS_COUNT     RO   0       7:0 passes of the last or current acquisition
0x2C   RESTART_COUNT  RO   0       4:0 restarts of the last or current acquisition
0x30   ENERGY         RO   0       31:0 bits 33:2 of the last pass energy; START sets it to 0, so it
                                   reads 0 until the first pass ends, and after a stop with no pass
                                   (PASS_LIMIT 0)
0x34   BEST_ENERGY    RO   0       31:0 bits 33:2 of the best energy; START sets it to full scale, and it
                                   then follows ``Eb`` after every pass and restart
0x38   POWER          RO   0       15:0 ``Pm``, 19:16 exponent ``p``; kept until the load of the next
                                   acquisition ends
0x40   TAP_ADDR       RW   0       7:6 branch, 5:0 word
0x44   TAP_DATA       RW   --      27:0 tap word at TAP_ADDR; write stores, read fetches; an access
                                   leaves TAP_ADDR unchanged (it does not advance)
====== ============== ==== ======= =============================================================

Accesses that meet
~~~~~~~~~~~~~~~~~~

The slave serves one transaction at a time.  A write is performed once both its
address and its data have arrived, in either order, and its response follows.
When a read and a write are both waiting in the same cycle, the write is
performed first.  A write counts as waiting only once both its address and its
data have arrived, so a read that arrives before that is served first.

``busy`` is decided in the ``clk`` domain.  It is set in the cycle that a START
write takes effect and clears when the acquisition finishes.

================================= ===============================================================
Case                              Outcome
================================= ===============================================================
START while busy                  SLVERR, no effect
TAP_DATA read or write while busy SLVERR, the banks are not accessed, a read returns 0
TAP_DATA write when idle          OKAY after the word is written; a word in 48 to 62 sets the warm flag
TAP_DATA read when idle           OKAY with the word
configuration write while busy    OKAY; the value applies from the next START
IRQ_STATUS write of 1             clears pending, and ``irq`` falls; START clears it too
a tap write followed by START     the write completes first (one transaction at a time)
START as an acquisition ends      accepted once ``busy`` has cleared in the ``clk`` domain, which can
                                  come before ``done`` rises; ``done``, pending and ``irq`` then need
                                  not rise for the acquisition that ended.  For example, a START whose
                                  address and data were taken in the last ``axi_clk`` cycles before
                                  ``done`` would rise gets OKAY, and ``done`` then rises for one
                                  ``axi_clk`` cycle or not at all, as the ``clk`` phase of the finish falls
================================= ===============================================================

Reset
~~~~~

A reset in mid-transaction drops it: no response is given, and the master must
issue it again after reset.  No handshake completes while ``rst_n`` is low.
After ``rst_n`` falls, ``done`` and ``irq`` fall at the next ``axi_clk`` edge,
and ``eq_valid`` falls by the second ``clk`` edge.
The first access may be made in the first ``axi_clk`` cycle after the reset
ends, and it completes normally.  ``rst_n`` must stay low for at least 8
``axi_clk`` cycles.

Partition pins
--------------

Every partition data pin is registered on both sides.  An input is captured by
a register at the pin before any logic, and an output comes from a register.
Each level also has ``clk``, ``rst`` (active high, synchronous, from a top
register), ``scan_en``, ``test_mode``, ``scan_in[15:0]`` and
``scan_out[15:0]``.  The scan outputs are tied low in the RTL and driven by the
chains after stitching.

Lane partition ``cma_lane``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ==== ===== ==================================================
Pin              Dir  Width Meaning
================ ==== ===== ==================================================
``cap_valid``    in   1     write ``cap_data`` into the sample buffer
``cap_addr``     in   8     sample buffer word
``cap_data``     in   64    one beat
``seq_start``    in   1     one-cycle pulse: start the phase in ``seq_phase``
``seq_phase``    in   2     0 filter, 1 gradient, 2 correlation filter, 3 correlation
``cfg_r2``       in   24    radius ``R2``, unsigned, static during passes
``tap_valid``    in   1     ``tap_data`` carries tap ``tap_idx``
``tap_idx``      in   4     tap index ``k``
``tap_data``     in   112   hxx 27:0, hxy 55:28, hyx 83:56, hyy 111:84
``grd_valid``    out  1     ``grd_data`` carries the next word
``grd_data``     out  32    partial sums and statistics
================ ==== ===== ==================================================

In a filter or correlation filter phase the lane takes each valid tap word as
the next tap of the current symbol (or symbol pair at M = 8), in the order
``k = 0..14``, and at M = 2 the same word is valid in two consecutive cycles.
The first tap word must not arrive in the four cycles after ``seq_start``,
because the lane fills its sample window in those cycles.  The top presents
it five cycles after the start.  Outside these phases ``tap_valid`` is ignored.  The lane then sends three
words on ``grd_``: the error energy, then ``Px`` and ``Py``, all unsigned.
It sends them only after the last error (or output) word of the phase is in
the error buffer.

A symbol is finished only with its fifteenth tap word, so the lane's error
unit receives a symbol at most every 30 cycles at M = 2 and every 15 at M = 4.
Below M = 8 two symbols therefore always reach the error unit at least 8
cycles apart.  At M = 8 the second symbol of a pair follows the first after 4
cycles, the shortest spacing that the error unit takes.

A gradient phase starts on ``seq_start``.  The lane sends 120 words, for
``k = 0..14`` and per ``k`` Gxx I, Gxx Q, Gxy I, Gxy Q, Gyx I, Gyx Q, Gyy I,
Gyy Q, each sign-extended from 28 bits.  A correlation phase sends 30 words,
``C(l)`` I then Q for ``l = -7..7``.  Words may have gaps between them, but
never between the I and Q words of one sum: the Q word always comes in the
cycle after its I word, so words 2i and 2i + 1 of a gradient or correlation
phase arrive in consecutive cycles.  All four lanes receive the same pin
inputs in the same cycle, so they send their words in the same cycles.

After a reset the lane sends nothing on ``grd_`` until a phase has started:
``grd_valid`` stays low from the first cycle with ``rst`` low until the
first ``seq_start``.  More generally, a lane sends words only while the update
partition runs the phase that takes them (filter, correlation filter,
gradient or correlation), since the update partition ignores a word in any
other cycle.

Update partition ``cma_update``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================== ==== ===== ==================================================
Pin                  Dir  Width Meaning
==================== ==== ===== ==================================================
``seq_start``        in   1     one-cycle pulse: start the phase in ``seq_phase``
``seq_phase``        in   3     0 init, 1 filter, 2 gradient, 3 correlation filter,
                                4 correlation, 5 write-back sweep
``cfg_centre``       in   14    centre tap ``c`` of the default warm-start set
``cfg_warm_default`` in   1     write the default warm-start set at init
``cfg_sh0``          in   5     starting step shift
``cfg_conv_shift``   in   5     CONV_SHIFT
``cfg_max_halvings`` in   4     MAX_HALVINGS
``grd0_valid``       in   1     lane 0's ``grd_valid`` (likewise 1 to 3)
``grd0_data``        in   32    lane 0's ``grd_data`` (likewise 1 to 3)
``tap_valid``        out  1     broadcast tap word is valid
``tap_idx``          out  4     tap index
``tap_data``         out  112   tap word of the four branches
``tw_valid``         in   1     one-cycle register access
``tw_write``         in   1     1 write, 0 read
``tw_addr``          in   8     7:6 bank, 5:0 word
``tw_wdata``         in   28    word to write
``tw_rvalid``        out  1     ``tw_rdata`` holds the word read
``tw_rdata``         out  28    word read
``sts_done``         out  1     one-cycle pulse: the phase has finished
``sts_settled``      out  1     with ``sts_done`` after a gradient phase
``sts_singular``     out  1     with ``sts_done`` after a correlation phase
``sts_best_valid``   out  1     a best set exists
``sts_energy``       out  34    energy of the last pass
``sts_best_energy``  out  34    best energy ``Eb``
==================== ==== ===== ==================================================

Phases of the update partition:

init
  Sets the pointers (current 0, candidate 1, best 2), clears ``best_valid``,
  ``hv`` and ``exclude`` and sets ``Eb`` to full scale.  Writes the default
  warm-start set if ``cfg_warm_default`` is 1, then copies region 3 into
  region 0.
filter and correlation filter
  Streams the current set (filter) or the best set (correlation filter) in the
  schedule of the acquisition engine specification, without gaps.  Adds the
  three statistics words of the four lanes, and pulses ``sts_done`` after the
  third.
gradient
  Adds each word of the four lanes, writes the candidate tap of each branch
  as its eight words arrive, and after the last runs the decision rules.
correlation
  Adds the 30 words of the four lanes, tests for a singular lock, and if it
  finds one rewrites the Y taps of the best set as a restart.
write-back sweep
  Streams the best set, one tap index every four cycles, 15 words.

``sts_settled`` and ``sts_singular`` are one-cycle pulses with ``sts_done``
and are low otherwise.  A ``tw_`` read returns ``tw_rvalid`` exactly 4 cycles
after ``tw_valid``.  Regions 0 to 2 are working storage of the engine (the
correlation phase parks its lag sums in the candidate region), so only region
3 holds words that software wrote once an acquisition has run.
The top sends ``tw_`` accesses only between acquisitions.

Clocks between the levels
-------------------------

``axi_clk`` is the chip's synchronous divide-by-2 of ``clk``.  Both are timed
together, and paths between them are single-cycle paths of 943 ps.  The
register file and AXI slave run on ``axi_clk`` and everything else on
``clk``.  A command from the register file to the ``clk`` domain is a toggle
that the ``clk`` side compares with its previous value, so it needs no
synchronizer and cannot be lost between two ``clk`` edges.
