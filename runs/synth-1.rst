synth-1: first synthesis and the MAC count
==========================================

The first synthesis of each level at full size decided the number of complex
MACs per lane, which the specification sets to the value that brings the lane
nearest its planned 22,000 cells.

Two syntheses were read.  A plain one (Yosys ``synth -flatten`` and ABC on the
ASAP7 LVT SS libraries, SRAMs as black boxes) and the flow's own
(``make lane-sizes``: Booth multipliers, Kogge-Stone carries, delay-driven ABC
on LVT and SLVT at SS, ABC buffers counted).

======= ============ ============== ============
Level   M            Plain (cells)  Flow (cells)
======= ============ ============== ============
lane    2            21,717         26,894
lane    4            29,524         37,039
lane    8            45,681         56,211
update  --           8,671          9,138
top     --           4,963          7,021
======= ============ ============== ============

At M = 4 the lane's cells are about 3,450 a MAC, 4,370 in the error unit,
5,377 in the statistics unit and 6,096 in the rest.  M = 2 is nearest 22,000
in both counts, so ``CMA_MACS_PER_LANE`` became 2.  The pass limit then
becomes 30,720 / 2 + 520 = 15,880 cycles, and the bench measures 14,996
(``make macs-sweep`` gives 7,530 at M = 4 and 3,935 at M = 8, each within its
limit).

The update partition and the top's own logic come out far below the plan's
20,000 and 12,000, because the plan assumed about 0.10 um2 a cell and wider
arithmetic than the specification settled on.  Nothing was added to reach a
size.  With four lanes the placed design holds about 4 x 29,200 + 9,900 +
the top's own cells, close to the planned 120,000.
