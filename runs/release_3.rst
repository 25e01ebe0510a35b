Release 1.2 sign-off
====================

Commit ``a298a0f`` was cloned afresh into an empty build folder, and both
levels were built from the committed files to GDS (``make final-vector_unit
final-vector_cluster THREADS=4``). Sign-off then ran at the unit and at the
released cluster through their keyed targets (``make signoff-vector_unit``,
``make signoff-vector_cluster``, ``SIGNOFF_CORES=8``). The clone was moved on
to ``c0c4a6c``, where ``make eco`` made ECO 1 and ``make
signoff-vector_cluster_eco1`` ran its sign-off, and then to ``42241a8``, where
``make signoff THREADS=4 SIGNOFF_CORES=8`` found all three sign-off runs up to
date and ran the project's own checks on the ECO'd cluster. The commits after
``a298a0f`` change no input of the unit's or the released cluster's sign-off
key. The release bars, the hand-off package and the CI rehearsal ran in the
same clone or beside it, and DRC draws of the ECO'd layout ran in the working
tree, so the machine was loaded well beyond its 15 cores for much of the run.

One step went wrong and was stopped: a script meant to start ``make
signoff`` after the ECO's sign-off started it while that run was still going.
It was stopped within a minute, while make was still checking the stage keys
of the released cluster, before any sign-off step.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - both levels to GDS
     - 11 min
   * - sign-off of the unit, ``-j 8``
     - 59 min
   * - sign-off of the released cluster, ``-j 8``
     - 62 min
   * - ECO 1 from the patches to GDS (``make eco``)
     - 3 min
   * - sign-off of the ECO'd cluster, ``-j 8``
     - 46 min
   * - own checks on the ECO'd cluster, four at a time
     - 56 min

Layouts
-------

The unit and the released cluster rebuilt to the GDS of release 1.1, byte
for byte, and the ECO'd cluster to the GDS of the working tree's ECO:

::

    60be0dd810fd63e88c1d0f1bda77fda5114bb86af9f3fef2ec258b19573bfc5f  vector_unit.gds
    3cde906196769645e2b8e9fd3e8470dd97d64091165ede259933dd1fd4049a57  vector_cluster.gds
    8018354f0108b519afb5f925d56b52e717c16519f1c787da584770e9d7ec690c  vector_cluster_eco1/vector_cluster.gds

Verdicts
--------

::

    OPEN  mutants      1 of 2 items passed, 3500 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN vector_unit (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF OPEN vector_cluster (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults
    PASS  frozen       7 of 7 items passed, 224 s
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF OPEN vector_cluster_eco1 (not signed off): 30 passed; open: levels; not applicable: antenna, rebuilt, faults

All three are open on the rows of ``signoff/pending`` alone. The ECO'd
cluster passes every item that the released cluster passes, with ``frozen``
as its thirtieth, and its record item passes against the figures that the
working tree's partial run wrote to ``runs/signoff.csv``. The unit's and the
released cluster's figures equal release 1.1's.

Every figure of the ECO'd cluster's report equals that of the working tree's
partial run in ``runs/eco1_1.rst`` (setup +60.0 ps at SS, hold +9.5 ps at FF
in func and +4.9 ps in shift and capture, 24 cells added, 21 removed, none
moved, 122 nets rerouted), and the checks that the partial run left out add
these: mutants 27 of 30 caught and 18 of 20 in control (released cluster 28
and 18), gate simulation 24 of 24 items, equivalence and RTL proofs, 1,396
crossings, DRC clean on its 224 windows and LVS clean.

Release bars
------------

In the same clone, on the same layouts, ``signoff run ... -j 6 --release``
ran on the ECO'd cluster into ``build/signoff/vector_cluster_eco1_release``,
beside the own checks and the hand-off build, in 91 minutes:

::

    PASS  mutants      2 of 2 items passed, 4654 s
    PASS  drc          3 of 3 items passed, 5447 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail vector_unit: build/signoff/vector_unit/report.json says OPEN [open: ...]
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL vector_cluster_eco1 (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults

At the release bars an open item fails, so the ECO'd cluster fails on the
unit's verdict alone, and every other item passes, its own mutants (27 of 30
caught, 18 of 20 in control) and its frozen item and goals included.

The unit's release-bar run followed, into
``build/signoff/vector_unit_release``, in 43 minutes:

::

    FAIL  mutants      1 of 2 items passed, 1570 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL vector_unit (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The unit fails on its mutant item alone, as in release 1.1, with the same six
survivors as its normal run (8, 15, 20, 22, 27 and 29).

The released cluster's release-bar run was not repeated for release 1.2. Its
layout, RTL, configuration and limits are those of release 1.1, whose
release-bar run failed on the level item alone (``runs/release_2.rst``), and
its normal run in this clone gave every figure of release 1.1. It was left
out to end the run within the session.

Own checks
----------

``make signoff`` ran the own checks with ``CLUSTER_BUILD`` at its default,
the ECO'd cluster, with its patched sources for the RTL checks and its
sign-off run for IR. All 14 passed:

::

    PASS scan shift vector_unit, final: 35 chains simulated, 262 to 263 flops (spread 0.4%)
    PASS scan shift vector_cluster, final: 176 chains simulated, 253 to 263 flops (spread 4.0%)
    PASS scan shift vector_cluster-black-box, final: 36 chains simulated, 253 to 255 flops (spread 0.8%), 140 chains through black boxes not simulated
    PASS four-state reset (RTL): 11 control outputs known in all 800 samples after reset
    PASS four-state reset (final netlists): 11 control outputs known in all 800 samples after reset
    PASS clock gating (final, at least 92% of flops): vector_unit 98.8% (9078 of 9185), vector_cluster 97.5% (8894 of 9119), total 98.6% (45206 of 45859)
    PASS SLVT share (final, at most 28% of cells): vector_unit 5.4% (1948 of 35955), vector_cluster 0.8% (274 of 33096), total 4.6% (8066 of 176916)
    PASS SRAM enables in idle (RTL): 50 enable pins of 34 SRAMs over 3752 ns, 0 not at 0 throughout
    PASS SRAM enables in idle (final netlists): 50 enable pins of 34 SRAMs over 3752 ns, 0 not at 0 throughout
    PASS power fractions (final): full load 35.69 mW, idle 4.32 mW = 12.1% (at most 15%), partial load 10.82 mW = 30.3% (at most 40%)
    PASS flat timing (final, propagated clocks): worst slack in ps, setup ss func +34.8, hold ss func +26.0, setup ss shift +2980.7, hold ss shift +25.9, setup ss capture +2980.7, hold ss capture +25.9, hold ff func +6.5, hold ff shift +5.8, hold ff capture +5.8
    PASS clock skew vector_unit (final): all 9185 flops 29.0 ps (latency 267.2 to 296.2 ps), limits 80 ps in a block and 80 ps in all
    PASS clock skew vector_cluster (final): u_unit0 29.0 ps, u_unit1 29.0 ps, u_unit2 29.0 ps, u_unit3 29.0 ps, all 45776 flops 33.3 ps (latency 441.8 to 475.1 ps), limits 80 ps in a block and 100 ps in all
    PASS  IR drop of both levels at 1.25 x full load: VDD 2.49%, VSS 2.89%, at most 3% a rail

Against release 1.1 (``runs/release_2.rst``): the counts have the four new
flops and three more cells in all (clock gating 97.5% of the top's 9,119
flops, SLVT 274 of 33,096 top cells), the black-box scan run's longest
simulated chain has 255 flops against 254, idle power is 4.32 mW against 4.31
and partial load 10.82 against 10.81, flat hold at FF in shift and capture is
+5.8 ps against +6.5 and at SS +25.9 against +25.6, flat setup in shift and
capture +2980.7 ps against +3112.5, and the skew over all 45,776 registers
33.3 ps against 33.2. Every other figure is release 1.1's.

DRC coverage
------------

The ECO'd cluster's whole run drew the 224 windows that release 1.1's
cluster run drew, since the die is the same. Further draws with ``--seed``
2 to 8 ran in the working tree's build folder on a GDS with the same SHA-256
(``8018354f...``), each ``-j 4`` into its own folder, at most two at a time
beside the other runs, in 51 to 89 minutes each. All were clean. With the
release run's sign-off folder copied into that build folder, ``make
drc-coverage-vector_cluster_eco1`` counted them without drawing again:

::

    PASS drc coverage vector_cluster_eco1: 614 of 1120 windows (54.8%, at least 50%) over 8 runs, 0 empty windows not counted

The windows drawn are those of the released cluster for the same seeds.

Hand-off package
----------------

``make handoff THREADS=3`` at ``42241a8`` in the same clone, beside the own
checks and the release bars, built the package of the ECO'd cluster with the
released unit and checked it in 47 minutes. The manifest names the commit
with the sources as committed, the unit as release 1.1 and the cluster as
ECO 1 on release 1.1 with its three patches. It holds 48 files (685 MB), and
the cluster's GDS places the unit four times. All three checks pass:

::

    PASS  check-handoff-pins-vector_unit LEF pins against GDS (vector_unit): 967 pins, 1027 shapes ..., 0 faults
    PASS  check-handoff-pins-vector_cluster LEF pins against GDS (vector_cluster): 1150 pins, 1208 shapes ..., 0 faults
    PASS  check-handoff-timing         model against flat timing (vector_cluster on vector_unit's model): 9 modes and corners, slack in ps, model less flat within 10.0 ps

In every mode and corner the cluster on the unit's model and flat timing
give the same worst slack at their common endpoints, and no endpoint differs
by more than 3.6 ps in setup or 2.3 ps in hold, as in release 1.1. The model
side times 21,850 endpoints in func and 22,024 in the test modes.

CI
--

``.ci/run`` ran in a clean clone of ``42241a8`` with an empty HOME and
passed in 2,161 s (36 min). It ran beside the release bars, the own checks,
the hand-off build and two DRC draws, with the load average near 30 on 15
cores. The ECO's bench took 107 s and its mutants 620 s, against 88 s and
442 s for the released cluster's in the same run. In release 1.1's
rehearsal on a quieter machine the whole run took 886 s, with 327 s of
mutants, so the two ECO steps should add about seven minutes there.
