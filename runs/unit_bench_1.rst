Unit bench as the unit's main bench
===================================

Commits ``d7e167d`` to ``5c2fba3``. The unit's sign-off now runs
``tb/vector_unit_tb.sv`` on the unit's own ports as its main bench, which a
release counts, in place of the cluster bench with the unit as an instance.
The cluster bench cannot stand as the unit's extra bench: an extra bench takes
no instance and must place the unit itself as ``dut``. It runs under the
cluster's own sign-off, unchanged.

The bench has eight runs: ``full_load`` (the cluster's pointwise layer on one
unit, the power workload), ``ops``, ``pressure`` with seeds 1 and 2, ``wake``,
``writeback``, and ``bist`` with a stuck bank and with a stuck scratchpad.
Together they simulate 123 us in about 1.6 s. The specification gained the
unit's outputs during and after reset (``doc/interface.rst``, Unit reset),
which the reset checks need.

All runs use ``-j 4``, each with its own output folder.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Output folder
   * - design, bench, coverage (main bench alone)
     - pass; 100% of 621 lines, 99.6% of 248 branches; 8.00 INT8 MACs a cycle per unit at full load
     - ``bench_cov``
   * - mutants, sign-off draw
     - 24 of 30 (80.0%, bar 85%), control 17 of 20 (85%, bar 70%), 341 s
     - ``bench_mut``
   * - mutants, review draw ``--seed 2``
     - 23 of 30, control 20 of 20
     - ``bench_mut_seed2``
   * - cluster bench (design, bench)
     - pass
     - ``bench_cluster``

With the cluster bench the unit caught 23 of 30, and 24 with the unit bench
as an extra bench (``unit_signoff_3``). The main bench alone now catches 24,
the figure that a release counts, so the mutant item stays open.

Survivors
---------

New cases tried: every wake event alone (kernel beats, an operation, a DMA
write, a DMA read, an illegal operation, a BIST start) at 0 to 60 cycles after
the unit drains; write-back with every operand read in one bank, results of
every lane in one bank and DMA stores alongside; an operation that reads every
lane's last row at once; long operations that take the sequencer's counters
to their top bits.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - What the mutant check's proofs show
     - Argument, not proved
   * - 8
     - the root clock gate's busy term
     - proved equivalent in 5.7 s in a run of ``f9424d1`` beside one four-thread layout job, and in 4.5 s in the release-bar run of release 1.1 beside the hand-off build, each time replaced by 30; beside heavier jobs the proof stops at its frame limit ("No output failed in 6 frames", release 1.0 and the normal run of release 1.1) and the mutant survives
     - adds clock edges only while nothing can change state
   * - 15
     - the root clock gate's reset term
     - the equivalence proof finds a difference in frame 2; the set-aside analysis, which would set aside a mutant whose only change is at a RAM's pins while idle, runs under a CPU limit of 14 s and its log ends empty
     - keeps clock edges only while nothing can change state
   * - 30 (drawn when 8 is replaced)
     - lane 1's result-gate enable
     - a difference in frame 1 (release 1.1); the set-aside analysis ends empty under the same limit
     - none made
   * - 20, 22
     - second write-back slot of lanes 1 and 0
     - the proof runs under a CPU limit of 20 s and its log ends empty or at its frame limit, undecided
     - every operand fetch leaves each bank a free cycle before the next, which lane 0 wins among writes, and forced DMA takes one cycle in 17, so these slots never fill
   * - 29
     - third-row term of lane 1
     - undecided, as for 20 and 22
     - ruled out by the limit of two row groups per lane
   * - 27
     - lane 2's all-rows-written flag
     - undecided, as for 20 and 22
     - lane 2 is never strictly the last lane to write: a lower lane that holds it on one bank holds lane 3 as long

No survivor is decided by a proof. The count was 24 of 30 with 8 surviving
and with 30 in its place, so which six survive depends on the machine's load
during the run. A run of the mutant check alone with ``patience = 8`` added to
the unit's configuration (not committed) kept the limits at 20 s and 14 s,
and caught the same 24 of 30 with 8 surviving at its frame limit. A copy of the bench that read the lanes' internal signals, kept
outside the repository, saw the second write-back slot fill only in lane 3
over about 9,000 random and directed operations. The reachability of the
slots rests on that probe and on the arguments above, not on a proof.

Not run here: gate-level simulation of the new bench on the netlists, and the
unit's power and IR, which now take the activity of this bench's
``full_load`` run. Both run in the next whole sign-off.
