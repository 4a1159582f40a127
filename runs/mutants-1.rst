mutants-1: the first mutant runs
================================

``signoff run signoff/NAME.toml --only mutants`` draws 30 mutants over all
modules and 20 in control logic, and needs 26 and 14 of them caught.

The first run at ``cma_top`` could not start::

    error run: with no mutant on, run test=workload of cma_tb does not pass on
    the RTL as Yosys reads it: BENCH FAIL [workload] 166014.207 ns, cycle
    176048: equalizer write 0 (address 0x00): tap 0x0023fe8, expected 0x0007ff4

The RTL passed in simulation, so the difference lay in how the synthesis
front end (``read_slang``) read it.  The lane's unit bench, run on the lane as
Yosys wrote it back, matched the statistics words and missed from the first
gradient word.  Swapping one module at a time for its Yosys reading put the
fault in the error unit, and a side-by-side run of the two readings showed that
only bits 15:0 of ``e_out`` were ever written.  The cause was the variable
part-select ``e_out[16*product_index +: 16] <=``.  A case arm a part gives the
same logic in both readings, and the synthesized lane (which the same front
end made) now carries the right error terms.

The second run reached the draw:

=========== ============ ============ ================ ================
Level       all, first   all, now     control, first   control, now
=========== ============ ============ ================ ================
cma_top     25 of 30     28 of 30     14 of 20         15 of 20
cma_lane    26 of 30     27 of 30     14 of 20         15 of 20
cma_update  26 of 30     26 of 30     16 of 20         18 of 20
=========== ============ ============ ================ ================

The survivors inside the correlation datapath and the statistics unit only
showed at the singular threshold, which no case came near.  The bench's
twelfth run (``edges``) holds warm-start sets whose correlation coefficient
lies just above and just below one half at lags 0, 4 and 6, with the step
shift at 30 so that the taps stay put and the test alone decides, and adds a
pass limit of 0.  It caught the lane's early statistics ``done``, a lag 6
operand bit, a power clock-gate enable, and two multiplier controls of the
update partition.

Survivors left, with the reason read from each mutant's place (none of these
was proved; one was simulated):

* ``u_norm.table_load`` stuck at 1 moves only the normalization's done by two
  cycles, and no latency of it is specified.
* ``u_update.last_e0`` inverted, ``power_y_load`` on every statistics word,
  the ``best_valid`` reset value, and lane 3's ``sweep_ready`` in filter
  phases change nothing that the update partition reads.
* ``multiplier_b.triple_ready`` and ``sum_i[1]`` change ``|C|^2`` by about
  one part in a million, below the margin that the edge cases reach.
* ``u_lane0.sweep[3]`` on the hold input of ``if (sweep_end)`` is not
  explained.  Read from the RTL it should upset the gradient's tap index, but
  the mutant's own binary gives the workload's energies and taps exactly.
  This stays listed until it is understood.
