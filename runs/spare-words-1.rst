spare-words-1: the spare tap words, and a correlation lag kept between checks
==============================================================================

The fault
---------

The correlation unit (``cma_update_correlation``) clears its lag counter
``lag`` at reset and when a check starts (state IDLE with ``start``). A
check scans lags 0 to 14 and leaves ``lag`` at 15. Without the clearing at
the start (``lag <= 4'd0;`` replaced by an empty statement, the patch
``tests/cases/spare_words/lag_kept.patch``), every check after the first
since a reset scans lag 15 first and then wraps to lags 0 to 14. Lag 15
reads word 15 of the candidate region, a spare word: a tap set takes words
0 to 14 of its region, and nothing but TAP_DATA writes words 15, 31, 47 and
63 of a bank.

The bench ``tb/cma_tb.sv`` writes only word 63 of branch 0, in the
warm-start region, where no check parks its lag sums. The other spare words
keep the simulator's initial value, zero, and lag 15 adds nothing. The
fault then shows only in the time a later check takes.
``signoff run signoff/cma_top.toml -j 4 --only bench`` in a clone of
``530f64c`` with the patch applied::

    PASS  bench        16 of 16 items passed, 76 s

The case ``warmstart``, run twice with no reset and with the spare words
left at zero (a local copy of the new bench, below, with its spare word set
to 0 and the cycle of ``done`` printed), gives the same results on the RTL
and on the fault, and ``done`` of the second acquisition rises at clk cycle
144,103 on the RTL and 144,127 on the fault. No run of the bench times a
check.

The spare-word bench
--------------------

``tb/cma_spare_tb.sv`` drives ``cma_top`` at its ports. It writes the
case's registers and warm-start set, then writes 0x555_5555 into the
sixteen spare words (words 15, 31, 47 and 63 of branches 0 to 3) over
TAP_DATA and reads them back. A lag sum read from such a word is
0x1555_5555 in both its I and Q parts, a squared magnitude of 2.56e17,
against a threshold 4 Px Py of 1.04e15 at every check of ``warmstart`` and
``singularlag`` (reference model). It then runs the case twice with no reset
between the acquisitions, and after each one compares STATUS, PASS_COUNT,
RESTART_COUNT, ENERGY, BEST_ENERGY, POWER, IRQ_STATUS, the number of beats
taken and the 60 equalizer writes with the case's expected words. The spare
words must read back unchanged at the end. An acquisition fails that has
not ended within 8,192 cycles and 16,384 cycles for each of the case's
passes, two for each of its checks and two more (8 for ``warmstart``).

Built with Verilator on the RTL and on a copy with the patch, by
``tests/cases/spare_words/run.sh``::

    warmstart on the RTL:            exit 0: BENCH PASS
    warmstart on the faulty copy:    exit 0: BENCH FAIL cycle 212312: warmstart, acquisition 2: done did not rise within the 8 passes that the case needs; PASS_COUNT 8, RESTART_COUNT 1
    singularlag on the RTL:          exit 0: BENCH PASS
    singularlag on the faulty copy:  exit 0: BENCH FAIL cycle 347622: singularlag, acquisition 1 STATUS: 0x0000008e, expected 0x000000c6
    SPARE WORDS PASS

In ``singularlag`` the first check is singular and the second, after the
restart, reads the spare word; the acquisition ends with status
RESTART_LIMIT (3), PASS_COUNT 21 and RESTART_COUNT 3, against CONVERGED
(1), 15 and 1. In ``warmstart`` the second acquisition's one check reads the
spare word and restarts. The bench runs 2 s (``warmstart``) and 10 s
(``singularlag``) on one thread.

The script must fail where the bench cannot show the fault.
``tests/cases/spare_words/run.sh tie_above`` (one check, singular at lag 0,
so a spare word read before it changes nothing)::

    tie_above on the faulty copy:    exit 0: BENCH PASS
    FAIL tie_above: the faulty copy is not caught in an acquisition
    SPARE WORDS FAIL

In sign-off
-----------

``tb/cma_tb.sv`` is locked, so the new bench is an ``[[extra_bench]]`` of
``signoff/cma_top.toml`` and ``signoff/cma_update.toml``, with the plusargs
``+case=warmstart`` and ``+case=singularlag``. ``signoff run CONFIG -j 4
--only lock,design,bench,coverage,mutants`` on both, on the working tree
with the new bench:

=========== ===== ====== ===== ======================================= ===================
Level       Lock  Design Bench Coverage, lines and branches            Mutants, all / ctl
=========== ===== ====== ===== ======================================= ===================
cma_top     PASS  PASS   PASS  PASS, 100% / 100% by the own bench alone 28 of 30, 16 of 20
cma_update  PASS  PASS   PASS  PASS, 100% / 100% by the own bench alone 28 of 30, 18 of 20
=========== ===== ====== ===== ======================================= ===================

The bench check lists the 12 runs of ``tb/cma_tb.sv`` only; the extra bench
runs in the coverage and mutant checks. The draws are those of the README's
targets table, with the same survivors, which the new bench does not catch
either. The fault of this record is not in either draw.

The whole sign-off run of ``cma_update`` with the new configuration ran in a
clean clone of ``ca301d8``, on that clone's own build of the update
partition from an empty build folder (``make gds views``, stopped once the
update partition's views were written)::

    signoff run signoff/cma_update.toml --out build/signoff/cma_update -j 4 --record
    SIGNOFF PASS cma_update: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures it recorded leave ``runs/signoff.csv`` unchanged. Its
gate-level check passed 24 of 24 items, the 12 runs of ``tb/cma_tb.sv`` on
the synthesized and the final netlist, and ran no run of the extra bench.
The mutant check caught 28 of 30 and 18 of 20, as above.

The whole sign-off run of ``cma_top`` with the new configuration was not
made: it needs the lane and the top laid out again (about 2.7 hours) and a
top run of about 80 minutes. The configuration's change adds only the
extra bench, which ``signoff`` counts in its coverage and mutant checks and,
as the ``cma_update`` run shows, not in its bench or gate-level checks; the
top's other checks stand as run record ``signoff-10`` ran them.
