timing-1: the flow's port timing against sign-off's
=====================================================

On the top's final database the flow reads setup at SS of +1.6 ps and
sign-off reads +21.4 ps (run record signoff-6).  Both worst paths end at
``u_eq_port.eq_rdata_q[*]_reg/D`` and start at the ``eq_rdata`` inputs.  The
timing ECO repairs on the flow's figure, so we timed the final databases of
the top and the lane again, endpoint by endpoint, beside sign-off's runs of
signoff-6.  The whole gap comes from the register that the port delays are
referred to.

The comparison script
---------------------

``scripts/flow_timing.tcl`` loads a level's ``6_final.odb`` the way the final
stage does (``load_stage``, propagated clocks, ``6_final.spef`` into both
corners) and times it twice.  The first reading keeps the constraints as
loaded, read before any parasitics.  The second reads them again on the SPEF.
It is run from the project's root::

    DESIGN=cma_top BUILD_DIR=build/cma_top TIMING_CHECK=setup TIMING_OUT=build/timing/cma_top \
        openroad -threads 4 -no_init -no_splash -exit scripts/flow_timing.tcl

``TIMING_CHECK=hold`` gives hold at FF in place of setup at SS.
``SIGNOFF_RUNS`` names sign-off's folder (``build/signoff`` by default) and
``TIMING_ENDPOINTS`` the number of endpoints (10).  The result is
``TIMING_OUT/CHECK.tsv``, one line an endpoint and reading, with the flow's
and sign-off's slack, launch and capture clock latency, data path, CRPR, the
reference pin of a port's delay, the parasitics and the derates in force.
Sign-off's slack and reference pins come from its ``sta.tsv``, and its
latencies, data path and CRPR from ``setup.rpt`` or ``hold.rpt``.  Those
reports keep five paths a path group, so for the other endpoints the column
reads ``not in setup.rpt``.  The file ends with every register's latency
against sign-off's sink rows and with the register nearest the mean for each
set of corners.  One session took 59 s and 3.0 GB on the top and 44 s and
1.2 GB on the lane.

The script stops with status 1 when a file or a sign-off row that it needs is
missing.  With a sign-off folder of the lane that has no FF ``sta.tsv``, and
with an FF ``sta.tsv`` that lacks the worst endpoint's slack row, it gave::

    [ERROR FLW-0051] missing: build/h_timing/bad_signoff/cma_lane/timing/func/FF/sta.tsv
    [ERROR FLW-0054] sign-off's FF sta.tsv has no min slack row for u_error_buf.u_ram/ce_in

Top, setup at SS
----------------

Both readings find the same ten endpoints.

=============================== ========= ========== =========
Setup at SS (ps)                as loaded read again sign-off
=============================== ========= ========== =========
u_eq_port.eq_rdata_q[19]_reg/D  +1.6      +20.0      +21.4
u_eq_port.eq_rdata_q[24]_reg/D  +2.6      +21.0      +22.4
u_eq_port.eq_rdata_q[20]_reg/D  +4.1      +22.5      +23.9
u_eq_port.eq_rdata_q[26]_reg/D  +4.2      +22.6      +24.0
u_eq_port.eq_rdata_q[27]_reg/D  +4.7      +23.1      +24.5
u_eq_port.eq_rdata_q[12]_reg/D  +5.5      +23.9      +25.3
u_eq_port.eq_rdata_q[22]_reg/D  +6.3      +24.7      +26.1
u_eq_port.eq_rdata_q[18]_reg/D  +7.4      +25.8      +27.2
u_eq_port.eq_rdata_q[4]_reg/D   +8.6      +27.1      +28.4
u_eq_port.eq_rdata_q[7]_reg/D   +8.9      +27.3      +28.7
=============================== ========= ========== =========

Taken apart, the worst path differs only in its launch latency.  The other
four endpoints in sign-off's report agree in the same way, and the gap is
19.8 ps as loaded and 1.4 ps read again on all ten.

=========================== ============================ ============================== ======================
eq_rdata_q[19]_reg/D        as loaded                    read again                     sign-off
=========================== ============================ ============================== ======================
reference pin               u_tap_bridge.tw_addr[0]_reg  u_capture.square_q[53]_reg     cap_data[35]_reg
launch latency (late)       571.7 ps                     553.3 ps                       551.9 ps
capture latency             455.5 ps                     455.5 ps                       455.5 ps
data path                   164.3 ps                     164.3 ps                       164.3 ps
CRPR                        0.0 ps                       0.0 ps                         0.0 ps
derates, cells and nets     0.95/1.05                    0.95/1.05                      0.95/1.05
parasitics                  SPEF on every driver         SPEF on every driver           SPEF, all 13,173 nets
slack                       +1.6 ps                      +20.0 ps                       +21.4 ps
=========================== ============================ ============================== ======================

The top's constraints refer every port delay to the clock pin of the
register nearest the mean clock arrival (``at_mean_arrival`` from
``/opt/signoff/sdc.tcl``), and an input's arrival starts from that
register's late latency.  ``load_stage`` reads the constraints before any
parasitics, when 13,309 drivers had none, so the choice is made on pin loads
alone.  It fell on ``u_tap_bridge.tw_addr[0]_reg``, which on the extracted
tree sits 18.2 ps after the mean of the 1,376 ``clk`` registers at SS.  Read
again on the SPEF, the constraints pick ``u_capture.square_q[53]_reg``.

The last 1.4 ps come from the corners that are loaded when the register is
chosen.  The choice takes the register whose worst offset from the mean over
all loaded corners is least.  The flow has SS and FF loaded together, while
sign-off times one corner a session, so its SS run takes the register nearest
the mean at SS alone.  Offsets are of the midway latency, halfway between
early and late, which is what the choice ranks:

=============================== ========= ========== ========= ========== =================== =========================
Register                        SS (ps)   off at SS  FF (ps)   off at FF  late latency at SS  chosen by
=============================== ========= ========== ========= ========== =================== =========================
u_tap_bridge.tw_addr[0]_reg     532.2     +18.226    335.6     +18.317    571.7               flow, as loaded
u_capture.square_q[53]_reg      514.2     +0.246     317.6     +0.386     553.3               flow, SS and FF together
cap_data[35]_reg                514.1     +0.110     323.3     +5.995     551.9               sign-off, SS alone
u_sequencer.state[0]_reg        507.6     -6.356     317.3     +0.075     543.4               sign-off, FF alone
mean of the clk registers       514.0                317.3
=============================== ========= ========== ========= ========== =================== =========================

The script ranks the registers itself for each set of corners and finds
exactly these three choices.  Two registers 0.14 ps apart at midway lie
1.4 ps apart in late latency, because their spreads from early to late
differ by about 2.5 ps.  With sign-off's register the flow's own session
gives a launch latency of 551.9 ps and would read +21.4 ps.

None of the other candidates adds anything.  ``6_final.spef`` is identical to
the SPEF that sign-off extracted for itself apart from its ``*DATE`` line,
and the databases are byte-identical.  Every register's latency in the flow's
session agrees with sign-off's sink rows to within 0.005 ps at SS and at FF,
for all 1,376 ``clk`` and 130 ``axi_clk`` registers.  Both sessions derate
cells and nets by 0.95 and 1.05.  Neither credits any CRPR on these paths,
although the reference register's clock path and the capture path share the
``clk`` port and ``clk_tree_head`` (57.2 ps late in the launch against
50.0 ps early in the capture).  OpenSTA gives no credit on the clock path of
an input delay's reference pin.  That costs both readings the same 7.2 ps,
so it leaves no gap.

Top, hold at FF
---------------

The reference register decides hold at the inputs as well, the other way
round.  As loaded, the ten worst hold endpoints at FF are scan paths
(``cap_data[160]_reg/SI`` and others, +16.0 to +20.7 ps), and each reads
exactly as at sign-off.  The final report's +16.0 ps is the first of them.
Sign-off's worst hold is +15.1 ps on ``u_capture.beat_data[25]_reg/D`` from
``smp_data[25]``, and the flow read that path at +31.2 ps as loaded, because
``tw_addr[0]_reg`` gives an early latency of 312.0 ps at FF where sign-off's FF
register gives 295.8 ps.  Read again, the ten worst are the ``smp_data``
inputs, 0.6 ps under sign-off's figures:

=============================== ========= ========== =========
Hold at FF (ps)                 as loaded read again sign-off
=============================== ========= ========== =========
u_capture.beat_data[25]_reg/D   +31.2     +14.4      +15.1
u_capture.beat_data[31]_reg/D   --        +14.5      +15.1
u_capture.beat_data[30]_reg/D   --        +14.6      +15.2
u_capture.beat_data[29]_reg/D   --        +14.8      +15.4
u_capture.beat_data[23]_reg/D   --        +14.8      +15.5
u_eq_port.eq_rdata_q[19]_reg/D  +55.4     +38.6      +39.2
=============================== ========= ========== =========

The dashes are endpoints outside the flow's ten worst as loaded, not timed
one by one.  The read-again launch latency is 295.2 ps against sign-off's
295.8 ps, while capture latency and data path agree.  As loaded, then, the
flow reads the inputs 19.8 ps pessimistic in setup and 16.1 ps optimistic in
hold.

Lane, hold at FF
----------------

The lane's final report gives +6.9 ps, as sign-off does, and all ten
endpoints agree to the tenth of a ps in both readings.

============================== ========= ========== ========= ======= =======
Hold at FF (ps)                as loaded read again sign-off  launch  CRPR
============================== ========= ========== ========= ======= =======
u_error_buf.u_ram/ce_in        +6.9      +6.9       +6.9      118.1   -11.7
slot[7].word[63]_reg/SI        +7.8      +7.8       +7.8      113.2   -7.1
u_error_buf.u_ram/wd_in[58]    +8.0      +8.0       +8.0      116.3   0.0
u_sample_buf.u_ram/wd_in[17]   +8.1      +8.1       +8.1      122.8   -9.8
slot[6].word[59]_reg/SI        +8.5      +8.5       +8.5      111.9   -7.1
slot[5].word[23]_reg/SI        +8.6      +8.6       +8.6      113.2   -7.1
u_error.y_hold[25]_reg/SI      +8.8      +8.8       +8.8      114.3   -7.5
u_error.y_hold[56]_reg/SI      +8.8      +8.8       +8.8      114.6   -7.5
u_sample_buf.u_ram/wd_in[22]   +8.8      +8.8       +8.8      123.2   -9.8
cfg_r2_q[14]_reg/SI            +9.0      +9.0       +9.0      109.7   0.0
============================== ========= ========== ========= ======= =======

Where sign-off's report holds the path (the first five), its launch and
capture latency, data path and CRPR are the flow's to 0.1 ps.  Both sessions
derate cells and nets by 0.95 and 1.05 and the SRAM by 0.90 and 1.10.  No
port path is among the ten, so the reference register does not enter.  It
changes all the same (``u_error.modulus[0]_reg`` as loaded,
``u_error.copy_top[1]_reg`` read again, ``power_y[7]_reg`` and
``slot[3].word[24]_reg`` at sign-off's SS and FF).  The flow's two registers
give a port path early latencies at FF of 112.5 and 113.1 ps, against
112.6 ps from sign-off's FF register.  The lane's tree is tight enough
that an unextracted choice costs little there.

The final report
----------------

We tried reading the constraints again in ``flow/lib/finish.tcl``, right
after the SPEF goes into both corners::

    read_constraints flow/$design/func.sdc
    set_propagated_clock [all_clocks]

The final stage was run as make runs it (``DESIGN``, ``BUILD_DIR``,
``RTL_DIR``, ``RTL_FILES``, ``ROUTED_ODB=5_2_route.odb``, ``openroad -threads
4``) for the lane and the update partition, in folders of their own linked to
each level's routed database.  It ran once with ``finish.tcl`` as it stands
and once with a copy that carries the two lines.  ``cmp`` against
``build/cma_lane`` and ``build/cma_update`` gave:

=========================== ============================ ===============================
File                        as it stands                 with the constraints read again
=========================== ============================ ===============================
6_final.odb                 identical at both levels     identical at both levels
6_final.def                 identical at both levels     identical at both levels
6_final.v                   identical at both levels     identical at both levels
6_final.spef                line 3 differs at both       line 3 differs at both
reports/6_final_clock.txt   identical at both levels     identical at both levels
reports/6_final.txt         identical at both levels     identical at both levels
reports/6_final_setup.rpt   identical at both levels     update partition differs
=========================== ============================ ===============================

Line 3 of the SPEF is its ``*DATE``, the time of the run, and the rest of the
file is identical either way.  In the update partition one output path of
the setup report is now referred to ``u_correlation.operand_a[3]_reg``
instead of ``grd2_q[24]_reg`` and reads 10.3 ps less.  The lane's rounding
ECO hashes ``build/cma_lane/6_final.spef`` into its stamp (``flow/eco.mk``),
so the new date reruns the ECO'd lane.  That stage reruns in this release in
any case, since its script changed (run record eco-2), and nothing else reads
a partition's SPEF.  The partitions' databases, netlists and clock reports
come out byte-identical, so their views and the top's early stages do not
rerun, and ``finish.tcl`` now reads the constraints again after the SPEF.
The top's final stage was not run here.

The timing ECO
--------------

Both ECO rounds read the constraints in ``load_stage``, before any
parasitics, and their setup figure was the same +1.6 ps (run record
signoff-6).  The ECO's ``extract_corners`` should read the constraints
again once the SPEF is in::

    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
    read_constraints flow/$::design/func.sdc
    set_propagated_clock [all_clocks]

A round then repairs on the extracted tree, as sign-off times it.  The
partitions' hold uncertainty of 18 ps from ``flow/cma_top/eco.tcl`` is set on
their clock pins and survives the second reading, so sourcing that file
again afterwards changes nothing.  In a trial session on the
top's final database ``u_lane3/cap_data[19]`` read 18.0 ps of uncertainty
and +7.5 ps at FF both before and after it.  What remains is the choice over
two corners, here 1.4 ps pessimistic in setup at SS and 0.6 ps pessimistic in
hold at FF.  It may take either sign on another tree, and only one corner a
session would remove it.

What was not checked
--------------------

The top's final stage and the changed ECO were not run here; they ran in
run record signoff-7, where the flow reads +20.0 ps and +15.2 ps against
sign-off's +21.4 and +15.8 ps on the new database.  TT and the
``shift`` mode were not compared, and neither was the update partition's
timing beyond its final stage.  Sign-off's latencies, data paths and CRPR are
known only for the paths in its reports.  The as-loaded hold figures of
``beat_data[25]_reg`` and ``eq_rdata_q[19]_reg`` come from a separate trial
session and not from the script.
