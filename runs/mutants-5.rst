mutants-5: the last two survivors of the sign-off draw
======================================================

Run record mutants-4 left two survivors of the sign-off draw open,
``u_lane3.phase[0]`` stuck at 1 for ``sweep_ready`` (top, control 100) and
``y_valid`` reset to 1 (lane, all 19). Both are now proved equivalent at the
top's ports, and neither is equivalent at the lane's pins. The first makes
lane 3 send extra words in every filter phase, which the update partition
never adds. After a reset of the right length the second makes the lane send
three statistics words that the RTL does not, and the proof shows that these
come only in the 64 cycles after the reset, while the update partition runs
no phase. The RTL and the bench did not change, and we did not run the
sign-off draws again.

Lane 3's sums in a filter phase
-------------------------------

With ``phase[0]`` stuck at 1 in ``sweep_ready``, lane 3 starts a four-word
send after every symbol of a filter phase. The update partition counts words
on lane 0's valid, so it never adds these words, as long as no extra send
cuts into a real one. That holds because the lane sends its statistics only
after its last error word. We proved it as a rule of the lane.
``lane_statistics_send`` shows at the lane's pins that no symbol completes in
a filter phase from the statistics send to the end of its third word. The proof
follows each symbol by the cycles since its last tap through the MAC
pipeline, the error unit and the statistics unit, counts groups, outputs and
errors, and shows that the buffer fills only after the last symbol. In the
sweeps it shows that every pipeline and send has drained before the next
filter start. Its input rules are those of the window fill proofs in
mutants-4 (phase order and sweep cycles, and the tap order). It takes about
a second.

``lane3_sums_in_filter`` then runs at the top. Lane 3's send registers, its
sweep sums and sweep count, its data output and the update partition's copy
of lane 3's word keep a copy on each side. The properties say that they agree
wherever the RTL uses them, while the RTL sends, in the sweeps, or when lane
0's valid is high. The proof assumes the lane rule for lane 3 and that lane 3
sends in the cycles that lane 0 does (the interface specification, Lane
partition, and the RTL assertion ``lanes_in_lockstep``). Without the lane
rule the induction fails on the send registers, so the proof needs the
rule.

The extra symbol after a reset
------------------------------

``y_valid`` reset to 1 sets ``y_valid`` in every cycle after a reset cycle,
so the error and statistics units take one symbol in the first cycle after
the reset. Its error goes into the error buffer at the error count left from
before the reset, and the output count has run on by the length of the reset.
When the partitions' reset starts between the last symbol's outputs and its
error, and lasts 256 cycles (or a multiple of 256), both counts sit on the
last symbol, and the lane sends its three statistics words. We checked this
with a short Icarus simulation of the RTL lane and the mutant side by side,
driven at the lane's pins (not kept in the repository)::

    cycle 7771: symbol 248 left the MACs at cycle 7770, RTL y_count 249 e_count 248; reset for 256 cycles
    cycle 8027: reset released, mutant y_count 247 e_count 248
    cycle 8042: RTL grd_valid 0 data xxxxxxxx, mutant grd_valid 1 data ffffffff
    cycle 8043: RTL grd_valid 0 data xxxxxxxx, mutant grd_valid 1 data 4922b5e5
    cycle 8044: RTL grd_valid 0 data xxxxxxxx, mutant grd_valid 1 data 2a40e7a8

The reset is legal at the top, so the mutant is not equivalent at the lane's
pins. The update partition is idle in those cycles, though, and the other
differences do not last. The counts and sums are cleared at the next filter
start, and the stray error word is written again before any sweep reads it.
Three pieces prove this.

* The runner has a new RAM model. A prefix RAM keeps a limit below which
  every word agrees on both sides, and reads must stay below it (Mutant
  proofs, How a proof works). The lane proof shows that the limit is at
  least 249 in every sweep, because a filter phase writes its words in order
  and sends its statistics only after the last one.
* ``top_start_after_reset`` shows at the top that no phase starts at the
  lanes in the 64 cycles after the partitions' reset and that the update
  partition runs no phase then. A load of 1,024 beats comes first, and the
  proof counts the beats from the reset.
* ``lane_y_valid_reset`` assumes that rule at the lane's pins, with the input
  rules of the window fill proofs and one more. A gradient or correlation
  phase starts only after the lane has sent the three statistics words of
  the filter phase before it (the acquisition engine specification,
  Acquisition, and the interface specification, Update partition). It keeps
  every register of the error and statistics units, the counts, flags and
  send registers separate. It compares ``grd_valid`` outside the 64 cycles
  after a reset and ``grd_data`` wherever the RTL sends a word. It took
  429 s in the whole run, which took 25 minutes.

The update partition reads its ``grd_`` pin registers only through
``word_valid``, which needs a running phase, so it never reads the words that
differ. With that the top behaves alike at its ports. A bench check that no
lane sends a word between a reset and its first phase would catch the
mutant. Its run asserts ``rst_n`` so that the partitions' reset begins in the
11 cycles between lane 0's last symbol of a filter phase and that symbol's
error word, and holds it until the partitions' reset has lasted 256 ``clk``
cycles. No check at the engine's ports can catch it.

Results
-------

================================ ============== ====================================== ================================
Survivor                         Draw           Settled by                             Result
================================ ============== ====================================== ================================
``u_lane3.phase[0]`` stuck at 1  top, ctl 100   ``lane_statistics_send``,              equivalent at the top's ports
for ``sweep_ready``                             ``lane3_sums_in_filter``               under the lane's input rules and
                                                                                       lockstep
``y_valid`` reset to 1           lane, all 19   ``top_start_after_reset``,             equivalent at the top's ports,
                                                ``lane_y_valid_reset``, and the        with three extra words at the
                                                simulated trace above                  lane's pins after a 256-cycle
                                                                                       reset
================================ ============== ====================================== ================================

Every new set of properties has a control, and each fails:

================================= ================================================ ==========================================
Properties of                     Control                                          Verdict
================================= ================================================ ==========================================
``lane_statistics_send``          lane ctl 99, ``send_index[0]`` stuck at 0 in     differs, on the next state of
                                  its increment                                    ``send_index``
``lane3_sums_in_filter``          lane ctl 99, placed in lane 3                    differs, send state no longer agrees
``lane3_sums_in_filter``          the mutant itself without the lane rule          differs, send state no longer agrees
``top_start_after_reset``         top all 19, ``~partition_rst_pin`` inverted      differs from zeros
``lane_y_valid_reset``            lane all 1, ``e_count[2]`` inverted in its       differs, ``e_count`` no longer agrees
                                  increment                                        after a filter start
``lane_y_valid_reset``            the mutant itself with a start allowed right     differs, reached from zeros within 24
                                  after a reset                                    cycles
================================= ================================================ ==========================================

The new lines of the whole runner::

    PASS lane_statistics_send: holds (expected holds), 1 s, cell -, 196 shared registers, 109 gated, 2 RAMs
    PASS lane_statistics_send_control: differs; prove step 2 breaks: next state of send_index (expected differs), 1 s, cell $1154, 196 shared registers, 109 gated, 2 RAMs
    PASS lane3_sums_in_filter: equivalent (expected equivalent), 25 s, cell $5611, 1057 shared registers, 506 gated, 12 RAMs
    PASS lane3_sums_control: differs; prove step 2 breaks: send state agrees while the RTL sends (expected differs), 22 s, cell $5639, 1057 shared registers, 506 gated, 12 RAMs
    PASS lane3_sums_without_send_order: differs; prove step 2 breaks: send state agrees while the RTL sends (expected differs), 26 s, cell $5611, 1057 shared registers, 506 gated, 12 RAMs
    PASS top_start_after_reset: holds (expected holds), 20 s, cell -, 1065 shared registers, 506 gated, 12 RAMs
    PASS top_start_after_reset_control: differs, base case fails from zeros; prove step 1 breaks: next state of partitions_running (expected differs), 11 s, cell $14, 1065 shared registers, 506 gated, 12 RAMs
    PASS lane_y_valid_reset: equivalent (expected equivalent), 429 s, cell $procmux$112, 107 shared registers, 109 gated, 2 RAMs
    PASS lane_y_valid_control: differs; prove step 2 breaks: e_count agrees after a filter start (expected differs), 8 s, cell $procmux$84, 107 shared registers, 109 gated, 2 RAMs
    PASS lane_y_valid_early_start: differs, reached from zeros within 24 cycles; bmc step 9 breaks: u_error.square_busy agrees once a phase has started (expected differs), 66 s, cell $procmux$112, 107 shared registers, 109 gated, 2 RAMs

The runner's last line::

    MUTANT PROOFS PASS

What stays open
---------------

No survivor of the sign-off draw is left open. ``sum_i[16]`` and
``late_load`` are still proved only in part, as in mutants-3.

Not checked
-----------

The claim that the update partition reads its ``grd_`` pin registers only in
a running phase is read from its RTL and not proved. The lane proofs take the
phase order, the sweep cycles, the tap order and the new rule on sweep starts
from the specifications and do not prove them at the top. The proofs cover
functional mode at two MACs, treat ``rst_n`` as acting at the next ``clk``
edge, and count ``axi_clk`` as every other ``clk`` edge. The top proof of
the first survivor has the mutant in lane 3 alone, as the top's draw does.
The trace above comes from a simulation of the lane alone, not from the
bench.
