grt-1: clock trees and global routing of the partitions
=======================================================

``make cts global-route`` builds each partition's own tree from its ``clk``
pin and routes it globally, on the placed databases of ``place-1``.  The
SRAM clock pins are taken off before the tree is built and then each hangs on
the register tree through its own buffer beside the pin.  The tree uses the
M5 wire RC, a BUFx12f root, BUFx12 and BUFx12f buffers, and clusters of at
most 10 sinks within 20 um.  After the tree the constraints are read again
with the tree built, so the port budgets follow it, and setup and hold are
repaired at SS and FF together with a hold margin of 10 ps.  Global routing
uses M2 to M6 for signals and M4 to M6 for the clock, and repairs again on the
routed parasitics.

The first tree put each SRAM on the nearest register leaf net.  In the lane
those nets end 44 to 52 um from the SRAM clock pin, and the SRAM saw 102 ps of
clock slew; the buffer beside each pin cured it.  The default clustering gave
89 to 100 ps of slew at registers, and the 10-sink, 20 um limit halved the
spread of arrivals in the update partition and saved about 220 hold buffers.

=============================== ============ ============ ============ ============
Figure                          lane, tree   lane, route  update, tree update, route
=============================== ============ ============ ============ ============
setup WNS at SS (ps)            +1.6         +0.4         +10.4        +3.0
hold WNS at FF (ps)             +8.8         +10.0        +8.0         +10.0
mean insertion at SS (ps)       214          223          189          195
spread of arrivals at SS (ps)   48           50           25           26
port-register skew at SS (ps)   -24.8        -26.3        -13.2        -13.1
worst clock-pin slew at SS (ps) 68.6         82.3         62.8         66.9
overflow                        --           0            --           0
utilization                     56.0%        56.1%        61.7%        61.7%
=============================== ============ ============ ============ ============

The tree stage added 2,511 hold buffers in the lane and 1,359 in the update
partition, mostly at input-port registers, since every minimum input delay
is 0.

Two limits of the sign-off timing are not met yet.  The lane's worst
clock-pin slew at TT reads 70.0 ps against 60 ps (a single-corner scratch
session; the stage report does not give TT yet), at a buffer deep in the gated
subtree of ``mac[0].u_mac.product_clk``.  A larger buffer spacing built the
same tree and was reverted.  The lane's port-register skew of -26.3 ps is
within the 30 ps limit with little margin, and comes from the same gated
branches.  Detailed routing was not started.
