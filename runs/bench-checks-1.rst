bench-checks-1: checks for the lane rules behind three mutant proofs
=====================================================================

Three of the mutant proofs rest on rules of the lane that nothing checked.
``y_valid`` reset to 1 (run record mutants-5) is equivalent at the top only
because a lane sends no word between a reset and its first phase.
``sum_i[16]`` stuck at 1 and ``late_load`` on every part (run record
mutants-3) need each Q word in the cycle after its I word, and symbols at
least 8 cycles apart at the error unit. The interface specification (Lane
partition) now states all three, three RTL assertions check them, and
``reset_pass`` drives the reset that exposes the ``y_valid`` mutant.

Checkers in the bench first
---------------------------

We first wrote the checks as bench modules bound to ``cma_lane`` and
``cma_lane_error`` by module name, connected only to their ports. Sign-off's
design check counts a ``bind`` as the bench reaching inside the design and
fails every level on it::

    FAIL  design       13 of 14 items passed, 23 s
            fail bench/inside: 2 places where the bench reaches inside the design: /work/main/tb/cma_pin_checks.sv:106 bind cma_lane, /work/main/tb/cma_pin_checks.sv:114 bind cma_lane_error

That is the bench rule of the sign-off, not a fault of the tool, so the
checks moved into the RTL beside the interface assertions that the update
partition and the lane already carry (``lanes_in_lockstep``,
``tap_operand_follows_pin``). The bench modules were dropped.

The assertions
--------------

============================================ ================ ================================================ ==========================
Assertion                                    Module           Rule                                             Proof that assumes it
============================================ ================ ================================================ ==========================
``lane_words_in_phase``                      ``cma_update``   no lane word reaches the pin registers outside   ``lane_y_valid_reset``,
                                                              a filter, correlation filter, gradient or        ``top_start_after_reset``
                                                              correlation phase, so none between a reset and
                                                              the first start
``lane_q_word_follows_i_word``               ``cma_update``   in a gradient or correlation phase, word 2i + 1  ``update_lag_i_bit16``
                                                              in the cycle after word 2i
``error_symbols_eight_cycles_apart``         ``cma_lane``     ``y_valid`` into the error unit at least 8       ``lane_error_late_load``
                                                              cycles after the one before, below eight MACs
============================================ ================ ================================================ ==========================

The first two sit at the update partition's pin registers, where they see
all four lanes. There they are present in every run where the update
partition is RTL: the bench and coverage at every level, the lane's and the
top's gate-level runs (so they judge the lane's netlist too) and the lane's
mutant runs. They are absent only where the update partition itself is a
netlist or a mutant, because a mutant run reads the mutated level without
its assertions. The spacing check sits in the lane at the error unit's
input, and is present wherever the lane is RTL.

The Q word rule is written as ``!$past(...) || ...`` rather than with
``|=>``, as the other RTL assertions are, because Icarus (the four-state
run) parses no implication. Yosys drops assertions, so the synthesized
netlists stay as they were. We
synthesized the lane, the update partition, the top and the patched lane
from the changed sources with ``flow/lib/synth.tcl``, and each ``1_synth.v``
is byte-identical (``cmp``) to the one of the closed layouts. No layout
stage reruns for them.

The aimed reset
---------------

``reset_pass`` keeps its five resets and its last acquisition, and then loads
``passlimit_a`` once more. It waits from the last beat for
``filter_phase_cycles() + 72`` cycles and asserts ``rst_n`` at the next
``axi_clk`` edge for 252 ``clk`` cycles. The partitions' reset starts two
``clk`` edges after ``rst_n`` falls and ends six after it rises, so it lasts
256 cycles. We swept the aim on the mutant's bench, with a probe of lane 0's
counts in a throwaway copy:

============ ================================== ============
Aim          partitions' reset starts           mutant
============ ================================== ============
60 to 65     before the last symbol's outputs   passes
66 to 77     in the 11 cycles before its error  caught
78 to 84     after the error word               passes
============ ================================== ============

72 is the middle of the window at two MACs. A change of the filter schedule
by a few cycles can lose it, and the lane's mutant run then shows that.
``reset_pass`` now simulates 75 us instead of 66 us.

Controls
--------

Each assertion was seen to fail on a bad input, on copies of the RTL built
with the sign-off tool's Verilator options. For the ``y_valid`` mutant the
lane's own spacing assertion was taken out of the copy as well, since the
mutant run reads the mutated lane without assertions and the spacing check
would otherwise fire first (at 40 ns, on a symbol in every cycle):

================================================= ============= =========================================== ============
Copy of the RTL                                   Run           Fails on                                    At
================================================= ============= =========================================== ============
``y_valid <= 1'b1`` in the lane's reset           reset_pass    ``lane_words_in_phase``                     74.698 us
idle cycle after each sweep's first I word        workload      ``lane_q_word_follows_i_word``              8.448 us
the same, in correlation sweeps only              singular      ``lane_q_word_follows_i_word``              137.036 us
second symbol 4 cycles after each, as at 8 MACs   workload      ``error_symbols_eight_cycles_apart``        1.169 us
================================================= ============= =========================================== ============

The failing lines::

    [74698000] %Error: cma_update.v:630: Assertion failed in cma_tb.dut.u_update.lane_words_in_phase: 'assert' failed.
    [8448000] %Error: cma_update.v:636: Assertion failed in cma_tb.dut.u_update.lane_q_word_follows_i_word: 'assert' failed.
    [137036000] %Error: cma_update.v:636: Assertion failed in cma_tb.dut.u_update.lane_q_word_follows_i_word: 'assert' failed.
    [1169000] %Error: cma_lane.v:769: Assertion failed in cma_tb.dut.u_lane0.symbol_spacing.error_symbols_eight_cycles_apart: 'assert' failed.

Without a check the ``y_valid`` copy passes ``reset_pass`` with the aimed
reset, and the gapped copy passes every run of the bench (its gap is the one
of ``update_lag_i_bit16_with_gaps``, and the update partition adds gapped
words correctly), so nothing else in the bench sees either. On the unchanged
RTL all twelve runs pass.

Sign-off
--------

The lane's draw, run with ``signoff run signoff/cma_lane.toml --only
design,bench,coverage,mutants``, now catches ``y_valid``::

    PASS  design       14 of 14 items passed, 14 s
    PASS  coverage     6 of 6 items passed, 71 s
    PASS  bench        15 of 15 items passed, 72 s
    PASS  mutants      2 of 2 items passed, 338 s
    19,all,caught,test=reset_pass,"rtl/cma_lane.v:696: bit 0 of a constant inverted in 'if (rst_q) begin', in the logic of y_valid"

That makes 29 of 30 in all and 16 of 20 in control, against 28 and 16 before.
The draw is otherwise the same. ``sum_i[16]`` and ``late_load`` stay
survivors, since they are equivalent under the rules that the assertions now
check. The whole sign-off of every level on this bench is run record
signoff-7.

Not checked
-----------

The aim holds at two MACs only. The spacing is not checked at eight MACs,
where the error unit's own ``one_symbol_per_four_cycles`` covers the
four-cycle spacing. Where the update partition is a netlist or a mutant, the
two lane-word rules are not checked.
