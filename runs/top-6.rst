top-6: hold on the links into the partitions
============================================

Flat timing of top-5 missed hold at FF by up to 3.4 ps on three links from
the capture unit into the lanes (run record top-4), where the top's own view
read them at +4.0 to +6.7 ps.  Top-6 is top-5 with its two timing ECO rounds
run again from the same routed database (``5_2_route.odb``), after two
changes to the ECO.

Margin at the partitions' pins
------------------------------

The top times its paths into a partition from the partition's view.  On
top-5, flat timing read the three links 4.7 to 7.9 ps worse than that view:

======================================== ========= =========
Hold at FF, top-5                        top view  flat
======================================== ========= =========
u_cap0.cap_valid_reg to u_lane0          +4.5 ps   -3.4 ps
u_cap3.cap_valid_reg to u_lane3          +6.7 ps   -0.8 ps
cap_data[199]_reg to u_lane0             +4.0 ps   -0.7 ps
======================================== ========= =========

In the ECO the five partitions' clock pins now carry 18 ps of hold
uncertainty, 10 ps over the constraints' 8 (``flow/cma_top/eco.tcl``, a
hook that ``flow/lib/eco.tcl`` sources).  OpenSTA takes a pin's uncertainty
in place of the clock's, as a trial on the top-5 final database showed::

    u_lane0/clk (cma_lane)  ... 16.00  253.80   clock uncertainty
    -3.53   slack (VIOLATED)

(a trial with 16 ps there; the path read +4.5 ps with 8).  On the top-5
ECO input, 16 ps at those pins raised the endpoints under 15 ps from 147 to
175, 113 of them on partition pins.

What the hold repair could not see
----------------------------------

The first try with the margin alone (top-6a) repaired every endpoint to
15 ps by the resizer's count::

    final |       0 |     519 |            0 |    +0.1% |  15.006 |   0.000 | u_update/cfg_max_halvings[1]

and routed to 0 markers, yet read -7.8 ps afterwards on the same link as
top-5, ``cap_data[199]_reg`` to ``u_lane0/cap_data[7]``, with no hold buffer
on it.  On the ECO's input that link had its inverter ``_6328_`` driving
21.3 fF with 110 ps of slew, and read +14.8 ps.  ``repair_design`` split
that net with ``wire5530``; the driver's half kept the whole extracted wire
and the new half had none, since the ECO read the SPEF without any
estimate beneath it (``EST-0027 no estimated parasitics``).  The hold
repair that follows therefore read the old, slow delay.  A trial session
on the round-1 database ran ``repair_design`` as the ECO does, with and
without a placement estimate before the SPEF; on one of the nets it split::

    without:  Net energy[30]   Wire capacitance: 17.05-16.93   (new net6059: 0.00)
    with:     Net energy[30]   Wire capacitance: 4.27-4.27     (new net6059: 7.17)

and the slack of the whole design before the repair was the same either
way (hold +2.24 ps at FF, setup +19.07 ps at SS), so the SPEF replaces the
estimate on every net it holds.  ``extract_corners`` in ``flow/lib/eco.tcl``
now runs ``estimate_parasitics -placement`` before reading the SPEF, and
top-6a was stopped in its second round.

Top-6
-----

================================ ============ ============ ============
top-6                            ECO round 1  ECO round 2  final (fill)
================================ ============ ============ ============
hold before, FF (ps)             -33.1        -2.8         --
hold before, SS (ps)             -35.5        +11.7        --
cells added or resized           580          45           --
nets routed again                452          39           --
router markers                   0            0            --
setup WNS at SS (ps)             +19.1        +17.2        +17.2
hold WNS at FF (ps)              -2.8         +12.1        +14.3
hold WNS at SS (ps)              +11.7        +18.1        +18.1
time                             1,562 s      1,516 s      776 s
peak memory                      21.0 GB      22.0 GB      12.7 GB
================================ ============ ============ ============

The ECO rounds' figures include the 18 ps at the partitions' pins; the
final stage reads hold with the constraints' own 8 ps.  Round 1 added 457
hold buffers, 95 slew repeaters and 5 load buffers, and resized 20 cells.
It left one link under the partition margin: ``u_cap3.cap_valid_reg`` to
``u_lane3`` at -2.8 ps, because the ECO moved three clock-tree repeaters to
the middle of their wires after the repairs (``centre_clock_repeaters``),
which made that register's clock 26 ps earlier (298.8 ps before, 273.0 ps
after).  Round 2 repaired it.  Moving the repeaters ahead of the repairs
would let one round see it; that change is not made.

On the final database the clock report reads the port registers 18.5 ps
from the mean at SS (15.9 ps at FF) and the sinks spread over 78.2 ps; the
floorplan and layer checks pass and the SLVT share is 11.6%.

Flat timing and the scan shift
------------------------------

Flat timing across both levels (``scripts/flat_timing.tcl``, on the top-6
parasitics that its sign-off run extracted and the partitions' sign-off
parasitics) passes in both modes at both corners::

    flat func SS: setup WNS 22.3 ps, TNS 0.0 ps, hold WNS 15.3 ps, every net with parasitics
    flat func FF: setup WNS 104.6 ps, TNS 0.0 ps, hold WNS 2.1 ps, every net with parasitics
    flat shift SS: setup WNS 4471.9 ps, TNS 0.0 ps, hold WNS 19.2 ps, every net with parasitics
    flat shift FF: setup WNS 4701.8 ps, TNS 0.0 ps, hold WNS 2.1 ps, every net with parasitics

The worst hold at FF is now inside the lanes, the same path as in the
lane's own sign-off (``sweep_error_read_reg`` to the error buffer's SRAM,
+2.1 ps, in all four copies); the links from the capture unit no longer
lead.  The scan shift simulation passes through all 16 chains of the top::

    cma_top: netlists 60 s, build 380 s, shift 0 s, total 472 s
    SCAN SHIFT PASS

Sign-off
--------

The first ``signoff run signoff/cma_top.toml -j 8 --record`` on top-6 was
stopped by the kernel's out-of-memory killer after 30 minutes, with no
verdict: its process held 26.3 GB while the clean rebuild's top ECO ran
beside it (``Out of memory: Killed process 9928 (python3) ...
anon-rss:26253348kB``).  The placement, mutants, gate-level and structure
checks had passed by then.  A top sign-off run and a top ECO or detailed
route do not fit in 47 GB together.

``make signoff`` on a clean clone (run record stages-1) then signed off all
three levels on its rebuilt layouts, whose final reports equal top-6's::

    SIGNOFF PASS cma_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS cma_update: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN cma_top (not signed off): 26 passed; open: equiv, rtl; not applicable: lock, frozen, antenna, rebuilt, faults, record

(``lock`` has nothing to compare in a clone outside the project's folder;
it passed in the earlier runs.)  The top's run took 124 minutes at
``-j 4``; ``drc`` finished last, 7,404 s after the start.  Its figures:

=============================== ==========================================
top-6 sign-off                  figure
=============================== ==========================================
setup at SS                     +22.6 ps, eq_rdata[18] to u_eq_port.eq_rdata_q[18]_reg/D
hold at FF                      +14.3 ps, u_sequencer.restart_limit_q[1]_reg to u_sequencer.result[0]_reg
hold at TT / SS                 +13.0 ps / +15.3 ps, scan_in to u_regs
static drop                     1.58% VDD (11.1 mV at u_lane2), 1.56% VSS (10.9 mV at u_lane1)
clock-pin slew at TT            29.1 ps at u_cap3.cap_valid_reg/CLK, 0 of 1,506 pins over
port skew at SS                 18.5 ps clk, 16.4 ps axi_clk
power, workload at TT           100.2 mW
routing, DRC, LVS               0 violations, 258 rules clean, 7 of 7 items
=============================== ==========================================

``equiv`` and ``rtl`` fail only under their tool rows: the 16 rewired
partition ``scan_in`` pins, and in ``rtl`` 86 of 1,609 registers undecided
beside them, as on top-5.

Noticed and left
----------------

- The flow's clock report reads 148.1 ps of slew at TT at the input of the
  leaf buffer ``clkbuf_leaf_22_clk_regs``: the tree buffer above it
  (``clkbuf_2_2_0_clk_regs``, BUFx12f) drives nine leaf buffers spread
  over 150 um (31.5 fF of wire).  Sign-off's clock slew limit reads the
  registers' clock pins (29.1 ps at most), and no constraint sets a slew
  limit on clock paths, so nothing fails; the tree stage's split of wide
  fanouts counts loads (more than 10), not their spread.
- The ECO moves clock repeaters after its repairs (above).
