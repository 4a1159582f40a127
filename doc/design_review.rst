Design review
=============

The plan was read three times independently, each reading with only the
requirements and the plan, to break it with worked cases.  A second reading
added four cases, and the reference model found two more.  Each fault below
was shown with a failing case, and the specification carries every fix.  The
last column names the test or run that must show it; the run records give
its status.

First review
------------

+-----+----------+--------------------------------------+--------------------------------------+-------------------------------+
| ID  | Severity | Failing case                         | Fix                                  | Covered by                    |
+=====+==========+======================================+======================================+===============================+
| D1  | high     | At eight MACs two symbols share a    | A cycle takes taps k and k+1 of one  | Workload at M = 2, 4 and 8    |
|     |          | tap in the gradient phase, which     | symbol, with the previous sample     | (``make macs-sweep``), pass   |
|     |          | needs two error and two sample words | word held in a register: 8 sweeps,   | cycles of each in the run     |
|     |          | a cycle from single-port buffers.    | 3,867 MAC cycles.                    | records                       |
|     |          | The pass takes 5,610 + overhead      |                                      |                               |
|     |          | against 4,360.                       |                                      |                               |
+-----+----------+--------------------------------------+--------------------------------------+-------------------------------+
| D2  | high     | After an orthogonal restart the new  | A restart sets the best energy to    | Bench run ``singular``, case  |
|     |          | set measures worse than the singular | full scale, restores the starting    | ``singular0``                 |
|     |          | one, the best-set rule restores the  | step and removes the singular set    |                               |
|     |          | singular set, and the check fires    | from the best slot, so it can never  |                               |
|     |          | again for ever.                      | be restored or written back.         |                               |
+-----+----------+--------------------------------------+--------------------------------------+-------------------------------+
| D3  | high     | ``rst_n`` falls after a clock edge   | The raw reset forces ``smp_ready``   | Bench runs ``reset_load``,    |
|     |          | with ``smp_valid`` high.             | and every AXI ready and valid output | ``reset_pass``,               |
|     |          | ``smp_ready`` stays high to the next | low through a gate at once.          | ``reset_axi``                 |
|     |          | edge, so the source counts a beat    |                                      |                               |
|     |          | that capture drops.                  |                                      |                               |
+-----+----------+--------------------------------------+--------------------------------------+-------------------------------+
| D4  | medium   | With hxx = c at tap 7 and hyx = c at | The correlation covers every lag     | Bench run ``singular``, case  |
|     |          | tap 9, y_y(n) = y_x(n-1) and the     | from -7 to +7 and the largest is     | ``singularlag``               |
|     |          | zero-lag correlation is about 3%.    | tested.                              |                               |
+-----+----------+--------------------------------------+--------------------------------------+-------------------------------+
| D5  | medium   | The listed tap stages gave four      | An output register beside each bank  | Assertions at each level on   |
|     |          | cycles, while the lane schedule      | adds E1, so the operand register is  | the stages they hold, and the |
|     |          | assumes five.                        | at E5.                               | model's check of every pass   |
+-----+----------+--------------------------------------+--------------------------------------+-------------------------------+
| D6  | medium   | A single-polarization input restarts | Pass and restart limits in           | Bench runs ``singular``       |
|     |          | the Y taps for ever, and an all-zero | registers, a strict comparison, and  | (``singlepol``) and           |
|     |          | block loops if the test compares     | a status code at a limit.            | ``blocks`` (``allzero``)      |
|     |          | with greater-or-equal.               |                                      |                               |
+-----+----------+--------------------------------------+--------------------------------------+-------------------------------+
| D7  | medium   | After power-up with no tap writes,   | Unless software has written the      | Bench run ``warmstart`` and   |
|     |          | 58 of the 60 warm-start words are    | warm-start set, the engine writes    | the four-state reset          |
|     |          | unknown and the first pass gives X   | the default set before the first     | simulation                    |
|     |          | outputs.                             | pass.                                |                               |
+-----+----------+--------------------------------------+--------------------------------------+-------------------------------+
| D8  | medium   | Separate synchronizers let the two   | One synchronizer on ``axi_clk``; the | Bench reset runs, released    |
|     |          | domains leave reset on different     | ``clk`` domain takes its release     | after an even and after an    |
|     |          | edges.                               | through one register.                | odd ``clk`` edge              |
+-----+----------+--------------------------------------+--------------------------------------+-------------------------------+
| D9  | medium   | After stitching, ``scan_out`` has no | The ``func`` constraints give the    | CI placement check and the    |
|     |          | output delay in ``func``: 16         | scan outputs an output delay on      | early sign-off run of every   |
|     |          | unconstrained endpoints a level.     | ``clk``.                             | level                         |
+-----+----------+--------------------------------------+--------------------------------------+-------------------------------+
| D10 | medium   | One feed point a bump reads 2.7%     | Each bump is fed at points across    | The top's drop analysis with  |
|     |          | of drop at the lanes' power density, | its 16 um pad, with bump rows over   | those sources                 |
|     |          | over the top's 2.0% share.           | the lanes and M7 straps at the       |                               |
|     |          |                                      | partitions' pitch.                   |                               |
+-----+----------+--------------------------------------+--------------------------------------+-------------------------------+
| D11 | medium   | With a minimum input delay of 0 and  | Hold delay cells are allowed between | Hold at FF in the top's       |
|     |          | only a buffer before an input port   | input pins and their port registers. | sign-off run                  |
|     |          | register, hold misses by about 6 ps. |                                      |                               |
+-----+----------+--------------------------------------+--------------------------------------+-------------------------------+
| D12 | medium   | Four banks in a row on the update    | The banks form a 2 x 2 block at the  | Global route of the update    |
|     |          | partition's north edge leave about   | centre of the north edge, back to    | partition and its layout      |
|     |          | 7 um for 260 pins and their buffers. | back, every pin facing open core.    | picture                       |
+-----+----------+--------------------------------------+--------------------------------------+-------------------------------+

Second review
-------------

+-----+----------+--------------------------------------+--------------------------------------+-------------------------------+
| ID  | Severity | Failing case                         | Fix                                  | Covered by                    |
+=====+==========+======================================+======================================+===============================+
| R1  | high     | A pass overshoots, the best set is   | The pass after a restore is excluded | Bench run ``singular``, case  |
|     |          | restored, and the next pass runs the | from the comparison and the          | ``restore``                   |
|     |          | same set on the same block.  Its     | convergence test, and its candidate  |                               |
|     |          | energy equals the best, so the best  | (from the halved step) always runs   |                               |
|     |          | is restored again and the zero       | next.                                |                               |
|     |          | change reads as convergence.         |                                      |                               |
+-----+----------+--------------------------------------+--------------------------------------+-------------------------------+
| R2  | medium   | 943 - 30 - 613 leaves 300 ps from    | None: the case counts the top's      | Top-6's sign-off: the worst   |
|     |          | the ``clk`` port to the ``eq_*``     | insertion delay into the budget, but | setup path of the top is the  |
|     |          | pins, while a tree balanced to the   | port budgets count from the mean     | ``eq_rdata[18]`` input, +22.6 |
|     |          | lanes' insertion takes about 230 ps  | clock arrival at the registers.  An  | ps at SS, so every ``eq_*``   |
|     |          | before clock-to-output and the       | early branch would move the port     | path has at least that, and   |
|     |          | output buffer.                       | registers off the mean.  The         | the port registers sit within |
|     |          |                                      | integration notes ask the chip to    | 18.5 ps of the mean arrival   |
|     |          |                                      | align the equalizer's clock.         | (run record top-6)            |
+-----+----------+--------------------------------------+--------------------------------------+-------------------------------+
| R3  | medium   | At a quarter of the amplitude the    | The starting step shift follows the  | Bench run ``amplitude``,      |
|     |          | gradient falls by 256 while the      | power exponent (``sh0 = MU_BASE +    | cases at full, half and       |
|     |          | needed tap change does not, so the   | p``), so the relative step is the    | quarter amplitude             |
|     |          | first step rounds to nothing and the | same at every amplitude.             |                               |
|     |          | start taps read as converged.        |                                      |                               |
+-----+----------+--------------------------------------+--------------------------------------+-------------------------------+
| R4  | medium   | A software tap write during the      | A tap access while the engine is     | Bench run ``axi``             |
|     |          | filter phase meets a bank read every | busy gets SLVERR and never reaches   |                               |
|     |          | cycle, and the write, the read or    | the banks.  Busy is decided in the   |                               |
|     |          | the AXI response must give way with  | ``clk`` domain, and AXI serves one   |                               |
|     |          | no defined outcome.                  | transaction at a time, so a start    |                               |
|     |          |                                      | and a tap access are ordered.        |                               |
+-----+----------+--------------------------------------+--------------------------------------+-------------------------------+

Found in the reference model
----------------------------

+-----+----------+--------------------------------------+--------------------------------------+-------------------------------+
| ID  | Severity | Failing case                         | Fix                                  | Covered by                    |
+=====+==========+======================================+======================================+===============================+
| M1  | high     | With the pass energy as a sum of     | The pass energy is the CMA cost, the | Bench runs ``singular``       |
|     |          | ``|e|^2``, each term carries         | sum of ``(dx^2 + dy^2) >> 14``.      | (case ``restore``) and        |
|     |          | ``|y|^2``, so a step that shrinks    | The same twelve blocks then          | ``blocks`` (case              |
|     |          | the outputs reads as a gain.  On     | converged in 5 to 17 passes.         | ``fullscale``)                |
|     |          | twelve trial blocks the next correct |                                      |                               |
|     |          | step was judged worse, the best set  |                                      |                               |
|     |          | was restored to the halving limit,   |                                      |                               |
|     |          | and QPSK settled at a dispersion of  |                                      |                               |
|     |          | 0.25 to 0.33 instead of 0.013.       |                                      |                               |
+-----+----------+--------------------------------------+--------------------------------------+-------------------------------+
| M2  | low      | Below about a quarter of the nominal | None: the 14-bit taps reach a gain   | Bench run ``amplitude``, case |
|     |          | amplitude (p at most 7) the centre   | of 2 at most.  The block still       | ``amplitude_quarter``         |
|     |          | tap clamps at 8,191, so the outputs  | converges, to taps within 1% of the  |                               |
|     |          | start below their target and the     | full-amplitude set.                  |                               |
|     |          | block takes 23 passes instead of 13. |                                      |                               |
+-----+----------+--------------------------------------+--------------------------------------+-------------------------------+

Layout review
-------------

+-----+----------+--------------------------------------+--------------------------------------+-------------------------------+
| ID  | Severity | Failing case                         | Fix                                  | Covered by                    |
+=====+==========+======================================+======================================+===============================+
| L1  | high     | The top's own scan segment stood     | The top's segment (its ``clk``       | ``equiv`` and ``rtl`` of the  |
|     |          | ahead of lane 0, while the RTL       | flops, a lockup latch on ``clk`` and | top with no pending row, and  |
|     |          | chains ``scan_in`` through the lanes | its ``axi_clk`` flops) goes between  | the scan shift simulation     |
|     |          | and the update partition to          | the update partition's ``scan_out``  | through all 16 chains (run    |
|     |          | ``scan_out``.  Stitching moved the   | and the top's ``scan_out`` ports,    | record signoff-5)             |
|     |          | 16 ``u_lane0/scan_in`` pins off      | so stitching rewires only the top's  |                               |
|     |          | their RTL nets, and equivalence and  | own outputs.                         |                               |
|     |          | the RTL comparison failed on them,   |                                      |                               |
|     |          | since a level can declare only its   |                                      |                               |
|     |          | own ports as inserted.               |                                      |                               |
+-----+----------+--------------------------------------+--------------------------------------+-------------------------------+
| L2  | high     | No constraint limited clock-path     | Every SDC limits clock-path          | The project's clock slew      |
|     |          | transitions.  A top buffer drove     | transitions to 80 ps, derived in the | check on every level's final  |
|     |          | nine leaf buffers over 150 um, with  | specification.  Partitions split a   | layout at SS, TT and FF in    |
|     |          | 148 ps at TT and 153 ps at SS at a   | buffer by the spread of its loads as | both modes (run records       |
|     |          | leaf input, which sign-off did not   | well as their count, and the top     | trees-1 and signoff-5)        |
|     |          | see because it reads only the        | puts a repeater halfway to each      |                               |
|     |          | registers' clock pins.               | group of loads over 50 um away.      |                               |
+-----+----------+--------------------------------------+--------------------------------------+-------------------------------+

Review of the 1.2 GHz grade
---------------------------

Found by reading the plan of the 1.2 GHz grade against the release 1.0.1
figures that its budgets rest on; the fixes are in the specification (The
1.2 GHz grade), and run record grade-1 gives each one's status.

+-----+----------+--------------------------------------+--------------------------------------+-------------------------------+
| ID  | Severity | Failing case                         | Fix                                  | Covered by                    |
+=====+==========+======================================+======================================+===============================+
| G1  | high     | A port delay's reference register    | The ``eq_rdata`` and ``smp_data``    | Setup at SS and hold at FF of |
|     |          | sits at the mean but is launched     | capture registers are clocked 0 to   | the grade's top in its        |
|     |          | late with no common-path credit,     | 15 ps after the mean at SS (leaf     | sign-off run, and the flow's  |
|     |          | while a capture register at the mean | delay buffers after the spine),      | and sign-off's timing of the  |
|     |          | is clocked early: about 76 ps of OCV | listed under ``[[timing.offset]]``,  | ten worst port endpoints (run |
|     |          | at SS.  With 542 ps of input delay   | and their hold is repaired to the    | record grade-1)               |
|     |          | and the released 164 ps data path,   | 15 ps target at FF on extracted      |                               |
|     |          | ``eq_rdata_q[19]`` reads -17.6 ps    | parasitics, not beyond.              |                               |
|     |          | with its register 22 ps before the   |                                      |                               |
|     |          | mean and +3.1 ps at the mean.        |                                      |                               |
+-----+----------+--------------------------------------+--------------------------------------+-------------------------------+
| G2  | high     | A lane input pin with 613 ps of      | A partition's share of a pin path is | Each partition's sign-off run |
|     |          | input delay at 833 ps has 190 ps for | its cells, the 30 ps port-skew limit | at 833 ps with those budgets, |
|     |          | its pin buffer, hold cells and       | and about 10% of its insertion: 242  | and flat timing across both   |
|     |          | setup, but its own run also charges  | ps for an input (input delay 561 ps) | levels at SS and FF (run      |
|     |          | the port register's skew before the  | and 186 ps for an output (output     | record grade-1)               |
|     |          | mean and the OCV over its 204 ps     | delay 617 ps), which leaves the top  |                               |
|     |          | insertion: -47 ps; outputs at a      | 375 ps between two partition         |                               |
|     |          | 135 ps share read -49 ps.            | registers.                           |                               |
+-----+----------+--------------------------------------+--------------------------------------+-------------------------------+
| G3  | medium   | Every top tree tried for release     | The grade keeps the 80 ps limit and  | The clock slew check on the   |
|     |          | 1.0 that met the 80 ps transition    | sets no spread target; the port      | grade's final top at every    |
|     |          | limit spread over at least 108 ps,   | registers sit against the mean as in | corner and mode, and setup at |
|     |          | and the one near 60 ps had pins at   | G1, and the top's own register paths | SS of the top's own paths     |
|     |          | 153 ps, since the top's registers    | are timed on the propagated tree.    | (run record grade-1)          |
|     |          | lie over 537 um of channels.         |                                      |                               |
+-----+----------+--------------------------------------+--------------------------------------+-------------------------------+
| G4  | medium   | Sized from their synthesized area,   | The grade's partitions are           | ``die_area_um2`` in each      |
|     |          | about 17 um2 more cells in the       | fixed-die floorplans on the released | grade run, and the floorplan  |
|     |          | update partition give one row more   | die; the floorplan check holds the   | check, in CI and on the final |
|     |          | and a die outside the locked window, | outline and reports utilization      | layouts (run record grade-1)  |
|     |          | and the floorplan check fails when   | beside the released figure, failing  |                               |
|     |          | utilization moves a point.           | past 3 points of growth.             |                               |
+-----+----------+--------------------------------------+--------------------------------------+-------------------------------+
