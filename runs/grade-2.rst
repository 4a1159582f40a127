grade-2: the 1.2 GHz grade's top with the five-bit RESTART_COUNT
================================================================

The grade's sources are the released sources with the late change's
patches, so the five-bit restart count (run record restart-count-1) reached
the grade's top too. Its top was run again from synthesis in the grade's
tree, with the flow of grade-1 and one change: in the timing ECO the moving
cells are placed without padding, as in the released top (run record
signoff-8). Neither partition's RTL or flow changed. Both were built again
from an empty build folder, and their sign-off runs left the recorded
figures of grade-1 in ``runs/signoff.csv`` unchanged::

    SIGNOFF PASS cma_lane_1200: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cma_update_1200: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The top
-------

The top's detailed route was stopped once by the out-of-memory killer
(run record signoff-8) and ran again from its global route. Its stages, at
8 threads:

============== ======== ======= ==============================================
Stage          Time (s) Peak    Flow's figures after the stage
============== ======== ======= ==============================================
placement      271      4.3 GB  setup +0.4 ps at SS, hold -0.1 ps at FF
clock tree     382      4.5 GB  setup +0.5 ps, hold +4.1 ps
global route   631      5.1 GB  setup -7.0 ps (TNS -30.4), hold +22.7 ps
detailed route 1,504    21.5 GB
ECO round 1    1,688    20.0 GB setup -39.5 to -6.8 ps, 292 cells, 348 nets
ECO round 2    1,562    19.6 GB setup -6.8 to -3.9 ps, 44 cells, 57 nets
final          786      12.8 GB setup -3.9 ps (TNS -16.2), hold +10.0 ps at FF
============== ======== ======= ==============================================

The global route reads -7.0 ps against grade-1's -44.1 ps. We did not
trace that difference to its paths. The routed top still misses at the ``eq_rdata`` inputs, where the capture
registers sit close to the registers' mean arrival once the SPEF is read.
The ECO cannot move a register's clock, and nine endpoints end between
-3.9 and -0.2 ps in the flow::

    u_eq_port.eq_rdata_q[16]_reg -3.9
    u_eq_port.eq_rdata_q[18]_reg -3.4
    u_eq_port.eq_rdata_q[19]_reg -3.0
    u_eq_port.eq_rdata_q[11]_reg -2.7
    u_eq_port.eq_rdata_q[12]_reg -1.3

This is the open item of grade-1 (G1's offset set on the clock stage's
estimates), and this run changes nothing in it.

Sign-off
--------

Only the timing checks of the top were run (``signoff run
signoff/cma_top_1200.toml --only timing``), beside the released top's
full run, since two whole top runs side by side do not fit in memory::

    FAIL  slack        36 of 37 items passed, 926 s
            fail pending/setup/func/SS: nothing fails under the pending row cma_top_1200:slack:setup/func/SS: remove the row
    FAIL  clocks       13 of 16 items passed, 1054 s
            fail port_skew/func/SS/clk: 0.065054 ns (at most 0.04165), u_capture.smp_valid_q_reg/CLK at 0.5828, mean 0.5177; 2 of 37 port registers over
    figures: period_ns=0.833 setup_slack_ns=0.000313 hold_slack_ns=0.010021 ...

Sign-off reads setup +0.3 ps at SS where the flow reads -3.9 ps, so the
grade's setup miss of grade-1 is gone and its pending row is removed. The
port skew of the capture unit's leaf fails here as on the released top
(run record signoff-8), and that row stands in ``signoff/pending``. The
whole sign-off run, flat timing and the clock slew check of this top were
not run. The floorplan, layer, SLVT and scan shift checks of the top passed.
