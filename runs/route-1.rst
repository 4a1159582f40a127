route-1: clock slew of the lane, detailed routing of the partitions
====================================================================

``make cts global-route`` now shares wide buffer fanouts in the clock tree,
and the stage reports give the clock-pin slew at TT as well.  ``make
detail-route finish`` routes each partition on M2 to M6 from ``5_1_grt.odb``,
places plain fillers and writes ``6_final.odb``, which is then extracted with
the platform's OpenRCX rules and timed at SS and FF.

Clock slew in the lane
----------------------

The lane read 70.0 ps of clock-pin slew at TT after global routing, against
the 60 ps that sign-off allows.  The tree builder's own summary of the gated
net shows no leaf buffers and a depth of two::

    [INFO CTS-0098] Clock net "mac\[0\].u_mac.product_clk"
    [INFO CTS-0099]  Sinks 149
    [INFO CTS-0100]  Leaf buffers 0
    [INFO CTS-0102]  Path depth 2 - 2

The H-tree of the 134 product registers has four levels, but the builder put
buffers only at the root and at the 16 cluster points.  So the one
``BUFx12f`` behind the clock gate drove all 16 cluster buffers over a box of
35.8 x 18.1 um.  Its output slew was 47.3 ps and the far buffer inputs saw
70.0 ps.  The next worst net was the register tree's level-2 net with 13
loads over 80 um (63.9 ps at the buffer of the error SRAM), and the other MAC
came third (50.1 ps).  All of them were buffer-to-buffer nets.

We now split every tree net that drives more than 10 other buffers.  Its
loads are sorted along the net's longer side and shared among copies of the
driver, at most 8 each, and the copies are placed beside the driver.  The
lane gets four copies (both ``product_clk`` roots and two level-2 register
nets) and the update partition five.  A first version also split the leaf
nets of registers and placed each copy at the middle of its loads.  That
added 121 buffers to the lane and lengthened the net above each copy, and
the update partition rose to 62.0 ps at a copy's input, so it was dropped.

The TT figure comes from a session of its own on the written database,
because the estimator fails on a corner added after the layer RC is set.

========================= ========= ========= =========== ===========
Global route              lane,     lane,     update,     update,
                          before    after     before      after
========================= ========= ========= =========== ===========
setup WNS at SS (ps)      +0.4      +0.4      +3.0        +1.0
hold WNS at FF (ps)       +10.0     +10.0     +10.0       +10.0
clock-pin slew at TT (ps) 70.0      46.2      52.5        39.4
clock-pin slew at SS (ps) 82.3      52.8      66.9        52.3
port-register skew, SS    -26.3     -23.5     -13.1       +11.8
spread of arrivals, SS    50.1      47.6      25.6        25.8
tree buffers              689       693       288         294
overflow                  0         0         0           0
========================= ========= ========= =========== ===========

Detailed routing
----------------

The update partition was routed first and was stopped after three
optimization passes, at about 4 minutes a pass on 4 threads.  M2 and M3 were
nearly clean by then, but the markers on M4 to M5 hardly moved::

    [INFO DRT-0199]   Number of violations = 7450.
    [INFO DRT-0199]   Number of violations = 4349.
    [INFO DRT-0199]   Number of violations = 4280.
    [INFO DRT-0199]   Number of violations = 3847.

    Viol/Layer          M2     M3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0    286      0     54      0
    Metal Spacing        0      5    174      0    128      0      3
    Rect Only            0      0    324      0      0      0      0
    Short                1      1    258    216    344     14     14
    eolKeepOut           3      2    310      0   1645      0     42

Most markers are end-of-line keep-outs on M5 and shorts and cut spacing
around V4.  That points at the grid's M2 to M5 via stacks and the 0.12 um M5
straps, or at the SRAM pins on M4, more likely than at signal congestion (global
route used 27% of the resources).  The places were not read, because the
router writes its marker file only at the fifth pass.

Not done or not checked
-----------------------

- Neither partition has ``5_2_route.odb`` or ``6_final.odb``.  The lane was
  not started, and fill, extraction and the timing on extracted parasitics
  (``flow/lib/finish.tcl``) have not run yet.
- The places of the M4 and M5 markers still have to be read (a run with
  ``-droute_end_iter 5`` writes them) before the grid or the layer
  adjustments are changed.
- The TT slew was read on global-route parasitics.  Detailed wires and
  extraction can move it.
- Port-register skew was checked at SS and FF only.
