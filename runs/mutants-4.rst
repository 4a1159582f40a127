mutants-4: the window fill survivors and the first tap word
============================================================

Run record mutants-3 left four survivors that were explained only by reading.
Two of them, ``fill_d1`` stuck at 1 and ``fetch_slot[0]`` inverted in the
window fill, are now proved equivalent at the lane's pins. Both proofs need a
timing that neither specification states, namely that no tap word reaches a
lane in the four cycles after a filter start. We did not read that rule in.
We proved it from the RTL, first at the update partition's pins and then
through the sequencer and the broadcast registers at the top. The other two
survivors, ``y_valid`` reset to 1 and ``u_lane3.phase[0]`` stuck at 1, are
still open. We found no legal stimulus that shows either of them, so we
propose no test. The RTL and the bench did not change, and we did not run the
sign-off draws again, so the figures in mutants-3 stand.

The window fill
---------------

Both mutants change what the window holds before the fill after a filter start
has ended. ``fill_d1`` stuck at 1 writes the sample word in every cycle into
the slot that the last fetch named. Between phases that is slot 8, because the
fetch index stops at 8 after the last group. After a fill that a reset or a
sweep start cut short, it can be any slot. ``fetch_slot[0]`` swaps the fill
order in pairs (slot 6 first, then 7, then 4 and 5), so slot 7 is written one
cycle later than in the RTL. In both cases every slot is written again before
a tap reads it, provided that the first tap word is late enough. It must come
no earlier than 3 cycles after ``seq_start`` at the pins for ``fill_d1``, and
no earlier than 4 for the fetch order. The top delivers it 5 cycles after,
and the rule proofs below show that it never comes within 4.
A tap word that came sooner would read a stale slot in the RTL as well.

The lane proofs follow the fill from the start. For the first eleven cycles
they give the fetch index and both fill stages exactly, and each slot is
asserted equal from the cycle after both sides have written it. For the fetch
order the sample buffer is relaxed, because the two sides read its words in a
different order, and the sample word is kept separate. The induction runs over
6 steps, so that the read data that ties the two sides together lies inside
the trace.

The input rules, all at the lane's pins:

=============================================== ============================================== ==================
Rule                                            Source                                         Used by
=============================================== ============================================== ==================
a filter phase starts only after a reset, or    acquisition engine specification, Acquisition  both
10 cycles or more after a sweep phase started
... and only once that sweep phase has had its  acquisition engine specification, Schedule     fetch order
cycles (7,470 gradient, 1,992 correlation)      and cycle counts
a gradient or correlation phase starts only     acquisition engine specification, Acquisition  fetch order
after its own filter phase
no capture in a filter phase (for the fetch     acquisition engine specification, Acquisition  both
order, none while any phase runs)               (the load comes first)
tap words in the order k = 0..14, each twice    interface specification, Lane partition        both
no tap word in the four cycles after a filter   ``update_first_tap_word`` and                  both
start                                           ``top_first_tap_word``
=============================================== ============================================== ==================

The first tap word
------------------

The runner now takes a proof without a mutation, which shows only its own
properties on the RTL (``tests/mutants/README.rst``, Rule proofs).
``update_first_tap_word`` shows three things at the update partition's pins,
under its interface rules. ``tap_valid`` stays low in the four cycles after a
filter or correlation filter start, ``sts_done`` stays low from the second to
the fifteenth cycle after one, and at most one ``sts_done`` follows each
start. ``top_first_tap_word`` assumes exactly those statements at the update
partition's pins, and no property of the lanes. It then shows that neither
broadcast register presents a tap word in the four cycles after it has passed
on a filter-type start. Its invariants are the sequencer's handshake with the
update partition. In each state that waits for a phase, the phase is issued,
taken, running or finished, and in every other state no phase is outstanding.
The lane start always goes out with the update start of the same phase, and
the broadcast register holds the update partition's tap word of the cycle
before. The proof takes about 20 s, and it does not need the RTL assertions
``no_start_while_busy`` or ``no_tap_access_while_busy`` at the top.

Results
-------

========================================= ============== ========================================= ===============================
Survivor                                  Draw           Settled by                                Result
========================================= ============== ========================================= ===============================
``fill_d1`` stuck at 1                    lane, ctl 94   ``lane_fill_d1_stuck``, the two rule      equivalent at the lane's pins
                                                         proofs                                    under the rules above
``fetch_slot[0]`` inverted in the window  lane, all 22   ``lane_fetch_order``, the two rule        equivalent at the lane's pins
fill                                                     proofs                                    under the rules above
``y_valid`` reset to 1                    lane, all 19   nothing                                   open
``u_lane3.phase[0]`` stuck at 1 for       top, ctl 100   nothing                                   open
``sweep_ready``
========================================= ============== ========================================= ===============================

Every new set of properties has a control, a change that the bench catches,
and each control fails:

============================ ========================================== =========================================
Properties of                Control                                    Verdict
============================ ========================================== =========================================
``lane_fill_d1_stuck``       lane ctl 101, ``fill_dest_d2 == 2``        differs, reached from zeros in 16 cycles
                             inverted
``lane_fetch_order``         lane ctl 90, ``fetch_busy`` inverted in    differs from zeros
                             ``fetch_active``
``update_first_tap_word``    top ctl 105, ``u_stream.active`` inverted  differs from zeros
``top_first_tap_word``       top all 20, ``u_pair01.seq_start``         differs from zeros
                             inverted
============================ ========================================== =========================================

The new lines of the whole runner::

    PASS update_first_tap_word: holds (expected holds), 3 s, cell -, 137 shared registers, 28 gated, 4 RAMs
    PASS update_first_tap_control: differs, base case fails from zeros; prove step 1 breaks: next state of u_stream.spacing; next state of u_stream.second; next state of u_stream.active; next state of u_bank3.read_pending; next state of u_bank2.read_pending; next state of u_bank1.read_pending (expected differs), 1 s, cell $driver$u_stream.active, 137 shared registers, 28 gated, 4 RAMs
    PASS top_first_tap_word: holds (expected holds), 19 s, cell -, 1065 shared registers, 506 gated, 12 RAMs
    PASS top_first_tap_control: differs, base case fails from zeros; prove step 1 breaks: next state of u_lane1.seq_start_q; next state of u_lane0.seq_start_q (expected differs), 10 s, cell $driver$u_pair01.seq_start, 1065 shared registers, 506 gated, 12 RAMs
    PASS lane_fill_d1_stuck: equivalent (expected equivalent), 3 s, cell $driver$fill_d1, 185 shared registers, 109 gated, 2 RAMs
    PASS lane_fill_slot2_control: differs, reached from zeros within 16 cycles; bmc step 10 breaks: slot 2 filled (expected differs), 7 s, cell $181, 186 shared registers, 109 gated, 2 RAMs
    PASS lane_fetch_order: equivalent (expected equivalent), 23 s, cell $53, 184 shared registers, 109 gated, 2 RAMs
    PASS lane_fetch_busy_control: differs, base case fails from zeros; prove step 1 breaks: next state of sample_read_d1; next state of fill_d1 (expected differs), 1 s, cell $48, 184 shared registers, 109 gated, 2 RAMs

The runner's last line::

    MUTANT PROOFS PASS

What stays open
---------------

``y_valid`` reset to 1 passes one extra symbol to the error unit in the first
cycle after every reset. Its error is written into the error buffer at the
error count left from before the reset, and the miter holds both sides to the
same RAM writes, so no proof of the present form can pass. The word is
harmless in legal use. The next filter phase writes words 0 to 248 again
before any sweep reads one, and a word at 249 to 255 is never read. A proof
needs a RAM model that follows one divergent word until both sides write it,
and the lane's statistics words that the extra symbol can send need the
update partition beside it. The sequencer can start no phase within the
1,024-cycle load that follows a reset, so the proof belongs at the top.

``u_lane3.phase[0]`` stuck at 1 makes lane 3 send four words after every
symbol of a filter phase. The update partition counts words on lane 0's valid
and adds lane 3's data only then, so those words are never added while the
lanes run in lockstep. The interface specification states that the lanes send
their words in the same cycles, and the RTL assertion ``lanes_in_lockstep``
checks it, so a proof may assume it. A proof also needs something harder. In
a filter phase, no symbol of lane 3 may complete from its statistics send until
the third statistics word is out, because the extra send would cut those words
short. That holds because the lane sends its statistics only after its last
error word. A proof of it must tie the group, output and error counts together
across the error unit's pipeline, and we did not write it.

``sum_i[16]`` and ``late_load`` are still proved only in part, as in
mutants-3.

Not checked
-----------

The phase order, the capture rule and the tap order are taken from the
specifications at the lane's pins and were not proved at the top. The update
partition's rule proof rests on its interface rules. At the top two of them
are RTL assertions that every bench run checks, and the word counts come from
the interface specification. The proofs cover functional mode at two MACs,
treat ``rst_n`` as acting at the next ``clk`` edge, and count ``axi_clk`` as
every other ``clk`` edge. Neither specification says when the first tap word
may reach a lane after ``seq_start``. The rule proofs state it as the RTL
delivers it.
