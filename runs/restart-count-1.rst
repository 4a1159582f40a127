restart-count-1: RESTART_COUNT after sixteen restarts
=====================================================

The acquisition engine specification (Counts and reported figures) has
RESTART_COUNT read RESTART_LIMIT + 1 after a stop with status RESTART_LIMIT.
RESTART_LIMIT takes values up to 15, so the count must reach 16. The
sequencer held it in four bits (``reg [3:0] restart_count``, incremented by
``4'd1``), the register file read it as ``{28'd0, restart_count}``, the
register table gave it the field 3:0, and the reference model masked it with
``0xF``. The sixteenth increment therefore wrapped to 0.

The fix holds the count in five bits from the sequencer through
``cma_top`` to the register file, which reads it as ``{27'd0,
restart_count}``. The stop decision compares the count with RESTART_LIMIT
zero-extended to five bits, so it stops on the same singular test as before.
The register table gives the field 4:0, and the model reports the count
unmasked. Only the top's own logic changes; both partitions' RTL is as
before.

The case
--------

The bench's ``test_edges`` now ends with ``run_case("restart_count_16")``,
and ``model/make_cases.py`` writes the case: the half-amplitude workload
block (p = 8) with its Y samples set equal to its X samples, RESTART_LIMIT
15, PASS_LIMIT 255, MU_BASE 30 and MAX_HALVINGS 0, with the default
warm-start set. At a step shift of 30 no tap moves, so each round takes two
passes (the first improves, the second settles at the halving limit) and the
correlation test is singular at lag 0. From the generator::

    restart_count_16   RESTART_LIMIT passes 32  correlation 16  restarts 16  cycles  344120

    status 3 (RESTART_LIMIT), taps written 0
    PASS_COUNT    0x00000020
    RESTART_COUNT 0x00000010
    BEST_ENERGY   0xffffffff

``signoff run signoff/cma_top.toml --only design,bench``, on the RTL before
and after the fix, with the new bench and cases:

====================== ============================================================
RTL                    Bench
====================== ============================================================
four-bit count         FAIL, 15 of 16 runs
five-bit count         PASS, 16 of 16 runs
====================== ============================================================

The failing run::

    fail run/test=edges: BENCH FAIL [edges] 1060281.146 ns, cycle 1124370: read of restart_count_16
    RESTART_COUNT (0x2c): 0x00000000, expected 0x00000010 under mask 0xffffffff

On the fixed RTL, ``--only lock,design,bench,coverage,mutants`` on ``cma_top``
passed every check. Coverage passed (8 of 8 items), and the mutant draw
caught 28 of 30 and 16 of 20 in control, with the survivors listed in the
README. ``model/check_model.py`` passed 1,004 checks.

The late change
---------------

The late change's test patch applies to the new sources with line offsets
only (``eco/apply.sh``), and the new case lies outside its lines. The case's
beats and expected words are the same under the rounded error, because no tap
moves. Its summary is not: ``eco/bench.sh`` regenerates every case on the
patched sources, and its summary line names the error mode::

    FAIL cases: not as make_cases.py writes them: restart_count_16.txt
    < power      Psum 1342842  Pm 327  p 8  c 6689  R2 4194630  sh0 30  warm start default  error rounded
    > power      Psum 1342842  Pm 327  p 8  c 6689  R2 4194630  sh0 30  warm start default  error truncated

The test patch is locked and carries no version of this file, so ``make
eco`` now ends with ECO BENCH FAIL on that one file. The model check (1,107
passed) and all 24 bench runs of the lane and the top on the patched sources
passed in the same run.
