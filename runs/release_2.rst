Release 1.1 sign-off
====================

Commit ``6f92278``, cloned afresh into an empty build folder. ``make signoff
THREADS=4 SIGNOFF_CORES=8`` rebuilt both levels from the RTL of ``1c0a6b4``
to GDS, ran the sign-off command on the unit and then on the cluster at
``-j 8``, and then the project's own checks side by side on four threads.
The clone was then moved on to ``de481f1``, whose changes after ``6f92278``
are the hand-off package's test-mode views, the DRC coverage target, the
shift check shared by flat timing and the package, the text of the pending
rows (the cluster's DRC coverage row dropped), records and documents, and no
input of a layout stage (``make -n`` listed no stage to redo). There the
release bars ran at each level and ``make handoff THREADS=4`` built and
checked the package. DRC draws, the hand-off work and a CI run shared the
machine during the first half of the run.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - both levels to GDS (unit, then cluster)
     - 13 min
   * - sign-off of the unit, ``-j 8``
     - 40 min
   * - sign-off of the cluster, ``-j 8``
     - 50 min
   * - own checks, four at a time on one thread each
     - 34 min (91 in release 1.0, one after another)
   * - ``make signoff`` in all
     - 137 min

Layouts
-------

Both levels rebuilt to the GDS of release 1.0, byte for byte:

::

    60be0dd810fd63e88c1d0f1bda77fda5114bb86af9f3fef2ec258b19573bfc5f  vector_unit.gds
    3cde906196769645e2b8e9fd3e8470dd97d64091165ede259933dd1fd4049a57  vector_cluster.gds

Verdicts
--------

::

    OPEN  mutants      1 of 2 items passed, 1948 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN vector_unit (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF OPEN vector_cluster (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults

Both levels are open on the items of ``signoff/pending`` alone, and the
record items pass against ``runs/signoff.csv``. Every figure of both reports
equals release 1.0's but the bench's simulation time, so the README's
figures stand for this run.

The unit caught 24 of 30 drawn mutants, with 8, 15, 20, 22, 27 and 29
surviving. In this run the proof of 8 stopped at its frame limit ("No output
failed in 6 frames"), 15 differed in frame 2, 20 and 22 stopped at the frame
limit, the logs of 27 and 29 ended empty, and every set-aside analysis ended
empty (``runs/unit_bench_1.rst``).

Release bars
------------

At ``de481f1`` in the same clone, on the same layouts,
``signoff run ... -j 8 --release`` ran at each level, the unit first, each
into its own folder (``build/signoff/vector_unit_release`` and
``build/signoff/vector_cluster_release``):

::

    FAIL  mutants      1 of 2 items passed, 1480 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL vector_unit (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  levels       0 of 1 items passed, 0 s
            fail vector_unit: build/signoff/vector_unit_release/report.json says FAIL
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL vector_cluster (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

At the release bars an open item fails, so the unit fails on its mutants and
the cluster on the unit's verdict. Nothing else failed at either level, and
both record items passed. The cluster's run took 47 minutes. The unit's took 25, with
only the hand-off build beside it, and there the proof of mutant 8 found it
equivalent in 4.5 s. The check drew mutant 30 in its place (lane 1's
result-gate enable), whose proof differs in frame 1 and whose set-aside
analysis ended empty, and the count stayed 24 of 30. Which mutants survive
therefore depends on the machine's load, as ``runs/unit_bench_1.rst`` lists.

Own checks
----------

::

    PASS scan shift vector_unit, final: 35 chains simulated, 262 to 263 flops (spread 0.4%)
    PASS scan shift vector_cluster, final: 176 chains simulated, 253 to 263 flops (spread 4.0%)
    PASS scan shift vector_cluster-black-box, final: 36 chains simulated, 253 to 254 flops (spread 0.4%), 140 chains through black boxes not simulated
    PASS four-state reset (RTL): 11 control outputs known in all 800 samples after reset
    PASS four-state reset (final netlists): 11 control outputs known in all 800 samples after reset
    PASS clock gating (final, at least 92% of flops): vector_unit 98.8% (9078 of 9185), vector_cluster 97.6% (8894 of 9115), total 98.6% (45206 of 45855)
    PASS SLVT share (final, at most 28% of cells): vector_unit 5.4% (1948 of 35955), vector_cluster 0.8% (274 of 33093), total 4.6% (8066 of 176913)
    PASS SRAM enables in idle (RTL): 50 enable pins of 34 SRAMs over 3752 ns, 0 not at 0 throughout
    PASS SRAM enables in idle (final netlists): 50 enable pins of 34 SRAMs over 3752 ns, 0 not at 0 throughout
    PASS power fractions (final): full load 35.69 mW, idle 4.31 mW = 12.1% (at most 15%), partial load 10.81 mW = 30.3% (at most 40%)
    PASS flat timing (final, propagated clocks): worst slack in ps, setup ss func +34.8, hold ss func +26.0, setup ss shift +3112.5, hold ss shift +25.6, setup ss capture +3112.5, hold ss capture +25.6, hold ff func +6.5, hold ff shift +6.5, hold ff capture +6.5
    PASS clock skew vector_unit (final): all 9185 flops 29.0 ps (latency 267.2 to 296.2 ps), limits 80 ps in a block and 80 ps in all
    PASS clock skew vector_cluster (final): u_unit0 29.0 ps, u_unit1 29.0 ps, u_unit2 29.0 ps, u_unit3 29.0 ps, all 45772 flops 33.2 ps (latency 441.8 to 475.1 ps), limits 80 ps in a block and 100 ps in all
    PASS  IR drop of both levels at 1.25 x full load: VDD 2.49%, VSS 2.89%, at most 3% a rail

All 14 checks passed, with the results of release 1.0 in every line but
flat timing in shift. That is now timed with ``scan_en`` held
(``runs/flat_shift_1.rst``): 95,640 endpoints in place of 141,900, worst
setup +3112.5 ps in place of +1985.6, worst hold unchanged.

DRC coverage
------------

The sign-off runs of this clone drew the same windows as release 1.0's. The
further draws with ``--seed`` ran on the same layouts in the working tree's
build folder (seeds 2 to 5 on the unit, 2 to 8 on the cluster, each ``-j 4``
into its own folder, all clean). With this run's sign-off folders in that
build folder, ``make drc-coverage`` counted them without drawing again:

::

    PASS drc coverage vector_unit: 111 of 204 windows (54.4%, at least 50%) over 5 runs, 0 empty windows not counted
    PASS drc coverage vector_cluster: 614 of 1120 windows (54.8%, at least 50%) over 8 runs, 0 empty windows not counted

Seeds 7 and 8 added 41 and 40 new windows of the cluster. Each cluster draw
of 224 windows took 72 to 88 minutes on four threads.

Hand-off package
----------------

``make handoff THREADS=4`` at ``de481f1`` wrote the package in 10 minutes
(48 files, 684 MB, the manifest naming the commit with no local change) and
checked it in 13 minutes. The GDS files in the package carry the hashes
above. All three checks pass, and ``make check-handoff-cases`` in the same
clone saw each of them fail on its bad input.

::

    PASS  check-handoff-pins-vector_unit LEF pins against GDS (vector_unit): 967 pins, 1027 shapes ..., 0 faults
    PASS  check-handoff-pins-vector_cluster LEF pins against GDS (vector_cluster): 1150 pins, 1208 shapes ..., 0 faults
    PASS  check-handoff-timing         model against flat timing (vector_cluster on vector_unit's model): 9 modes and corners, slack in ps, model less flat within 10.0 ps

The cluster on the unit's model of each mode agrees with flat timing within
3.6 ps in setup and 2.3 ps in hold at every common endpoint, at every corner,
as *Pipit-VCL hand-off package* tabulates (Results, test-mode models). The
package's figures equal those of the trial build at ``5465428``.

CI
--

``.ci/run`` in a clean clone of ``b0afd1d``, with an empty ``HOME`` and only
``PATH``, ``PYTHON_EXE``, ``PDK_ROOT`` and ``FLOW_HOME`` set, passed in 886
seconds. No file that CI reads changed after that commit.

Not run
-------

Dynamic IR drop, electromigration and any analysis of the SRAMs beyond their
typical-only views.
