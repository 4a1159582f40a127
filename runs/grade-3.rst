grade-3: the 1.2 GHz grade's top with the capture unit's own clock tree
========================================================================

The grade's top takes the released top's clock stage, so the capture
unit's own tree (run record signoff-9) reached it too. Its top ran again
from the clock stage in the grade's tree (``make grade-1200-tree``, then
the top's stages with ``GRADE=1200``) at 8 threads, at commit ``446c524``.
Neither partition changed: the tree's assembly rewrote the grade lane's
synthesis stamp, synthesis ran again and gave the same netlist, and no
later stage of a partition ran.

The clock stage
---------------

The capture unit's own tree put its ``smp_data`` capture registers 10.5 to
12.2 ps before the registers' mean at SS, where on the register tree they
had sat 8.9 to 12.5 ps after it (run record grade-1). The grade's G1
offset therefore gave each of their eight leaf groups a BUFx16f, and each
of the three ``eq_rdata`` groups behind the compare gate one too::

    offset round 1: mean 570.4 ps, 11 delay buffers
      clk_offset_0_clk (BUFx16f_ASAP7_75t_L): 11 registers, +6.3 to +6.4 ps against the mean
      ...
      clk_offset_7_clk (BUFx16f_ASAP7_75t_L): 9 registers, +5.1 to +5.4 ps against the mean
      clk_offset_8_clk (BUFx16f_ASAP7_75t_L): 9 registers, +17.4 to +17.5 ps against the mean
      clk_offset_9_clk (BUFx16f_ASAP7_75t_L): 12 registers, +16.2 to +16.4 ps against the mean
      clk_offset_10_clk (BUFx16f_ASAP7_75t_L): 7 registers, +17.8 to +17.9 ps against the mean

The three ``eq_rdata`` groups end up to 2.9 ps past the 15 ps window on the
clock stage's estimates, because the fastest buffer already adds 17 ps
there. The loop stops at the first buffer that puts a group at or after the
mean, and does not check the window's far side.

The run
-------

============== ======== ======= ==============================================
Stage          Time (s) Peak    Flow's figures after the stage
============== ======== ======= ==============================================
clock tree     433      4.4 GB  setup -4.8 ps (TNS -27.1), hold +9.0 ps, port skew 20.0 ps at SS
global route   915      5.1 GB  setup -7.3 ps (TNS -31.1), hold +22.8 ps, no overflow
detailed route 1,464    21.2 GB 0 markers
ECO round 1    2,015    20.6 GB setup -20.6 to -3.4 ps, hold -10.0 to +13.0 ps, 272 cells, 294 nets
ECO round 2    1,932    20.6 GB setup -3.4 to -3.0 ps, 25 cells, 25 nets
final          984      12.8 GB setup -3.0 ps (TNS -3.0), hold +15.8 ps at FF
============== ======== ======= ==============================================

The first attempt of the final stage was stopped at 06:54 by the memory
guard, which stops the grade's run first when less than 1.5 GB is free,
while the released top's sign-off run peaked at 27 GB beside two scan shift
builds. It ran again from the second ECO round's database.

The flow's one miss after the ECO is ``u_eq_port.eq_rdata_q[20]_reg`` at
-3.0 ps; the next endpoints read +0.5 ps. The final clock report reads the
port registers within 15.6 ps of the mean at SS (worst
``u_eq_port.eq_tap[9]_reg``), where grade-2 read 65.1 ps, and the sinks
over 132.8 ps.

Sign-off
--------

The grade's top run with ``-j 14``, alone on the machine, in the grade's
tree::

    SIGNOFF FAIL cma_top_1200 (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record
    fail setup/func/SS: -0.002941 ns (at least 0), eq_rdata[20] to u_eq_port.eq_rdata_q[20]_reg/D; 1 of 4156 endpoints miss, by 0.002941 ns in all

The ``clk`` port skew passes (15.6 ps at SS against 41.7 ps, worst
``u_eq_port.eq_tap[9]_reg``). The one miss is the flow's: the input
``eq_rdata[20]`` reaches its capture register through seven hold buffers
(``hold3360`` to ``hold2481``, BUFx2 and BUFx3), 178 ps of the path at SS.
A timing run on sign-off's database and parasitics reads that endpoint's
hold at +26.8 ps at FF, so the chain has room to be made faster.

Both ECO rounds ended their setup repair on the placement estimates of the
nets that they changed at +0.1 ps (round 1, 80 cells resized, 60 of them to
another threshold voltage) and +0.08 ps (round 2, 6 resized), and the
routed, extracted result read -3.4 and -3.0 ps. The repair stops at zero
on estimates, and routing then takes a few ps back on these chains.

============================ ==================== ======================
Figure (sign-off)            grade-2 (timing)     grade-3
============================ ==================== ======================
setup WNS at SS              +0.3 ps              -2.9 ps (1 endpoint)
hold WNS at FF               +10.0 ps             +15.8 ps
hold WNS at SS               n/a                  +17.4 ps
clk port registers vs. mean  65.1 ps (flow)       15.6 ps
sinks' spread at SS          n/a                  132.8 ps
IR drop VDD / VSS            n/a                  1.81% / 1.79%
placed cells of the top      n/a                  12,672
power at TT (workload)       n/a                  114.5 mW
============================ ==================== ======================

Of the grade's own checks, the floorplan, SLVT and scan shift checks of the
top passed on this layout. Flat timing ran at func SS only and failed on
the same endpoint (-2.9 ps, hold +17.4 ps); the other flat runs and the
clock slew check of this layout did not run: the runs stopped during
flat timing at func FF.
Run record grade-4 repairs the miss.
