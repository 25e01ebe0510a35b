Release 1.0 sign-off
====================

Commit ``edb6814``, cloned afresh into an empty build folder. ``make signoff
SIGNOFF_FLAGS=--record`` rebuilt both levels from the RTL of ``1c0a6b4`` to
GDS at 4 threads, ran the sign-off command on the unit and then on the
cluster at ``-j 8``, and then the project's own checks. The layouts are the
ones that ``unit_route_3`` and ``cluster_route_5`` describe, built with both
changes together (the unit's DEF and GDS equal the ones built in the working
tree, byte for byte). Three DRC seed runs, a hand-off build and the release
runs below shared the machine, so the times are long.

Verdicts
--------

::

    SIGNOFF FAIL vector_unit (not signed off): 27 passed; failed: record; open: mutants
    FAIL  record    fail pending/*: nothing fails under the pending row vector_unit:record: remove the row
    OPEN  mutants   fail all: 80 % (at least 85), 24 of 30 caught
    SIGNOFF FAIL vector_cluster (not signed off): 28 passed; failed: record; open: levels
    FAIL  record    fail pending/*: nothing fails under the pending row vector_cluster:record: remove the row
    OPEN  levels    fail vector_unit: build/signoff/vector_unit/report.json says FAIL

With ``--record`` both runs wrote their figures to ``runs/signoff.csv`` and
their record items passed, so the pending rows that had stood for the record
items no longer matched a failure, and sign-off failed both runs on them.
Commit ``b986d01`` takes the figures into ``runs/signoff.csv`` and removes
the two rows. Apart from that, the unit was open on its mutants alone and the
cluster on the unit's verdict alone. Every other check of both levels passed.

Release bars
------------

At ``b986d01`` in the same clone, on the same layouts,
``signoff run ... -j 8 --release`` ran at each level, the unit first, each
into its own folder (``build/signoff/vector_unit_release`` and
``build/signoff/vector_cluster_release``):

::

    FAIL  mutants   fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    PASS  record    18 of 18 items passed
    SIGNOFF FAIL vector_unit (not signed off): 28 passed; failed: mutants
    FAIL  levels    fail vector_unit: build/signoff/vector_unit_release/report.json says FAIL
    PASS  record    23 of 23 items passed
    SIGNOFF FAIL vector_cluster (not signed off): 29 passed; failed: levels

At the release bars an open item fails, so the unit fails on its mutants and
the cluster on the unit's verdict. Nothing else failed at either level, and
both record items passed against the figures of the normal run. The unit's
run took 29 minutes and the cluster's 57.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Unit
     - Cluster
   * - setup slack at SS, func
     - +35.7 ps
     - +60.2 ps
   * - hold slack at FF, func / shift and capture
     - +6.2 / +6.2 ps
     - +9.5 / +7.4 ps
   * - clock skew, port skew
     - 29.8 ps, 13.5 ps
     - 27.0 ps, 13.7 ps
   * - static IR drop (estimate)
     - 0.48% (3.34 mV, at most 0.5%)
     - 1.87% (13.1 mV, at most 1.9%)
   * - power at full load (estimate)
     - 71.7 mW, 62.3 mW of it in the SRAMs
     - 314.3 mW, each unit at 71.73 mW
   * - cells: synthesized, placed and routed
     - 27,700, 35,955
     - 19,996, 33,093 (130,593 over all levels)
   * - die
     - 19,298 um2 (at most 19,400)
     - 108,018 um2 (at most 108,600)
   * - mutants, all / control
     - 24 of 30 (open) / 17 of 20
     - 28 of 30 / 18 of 20
   * - coverage, lines / branches
     - 100% / 99.6%
     - 99.6% / 99.0%
   * - DRC, LVS, routing, gate-level simulation
     - pass, pass, pass, 16 of 16
     - pass, pass, pass, 22 of 22

The unit's IR drop rose from 0.41% to 0.48% and the cluster's from 1.60% to
1.87%, because the unit's power now comes from the unit's own bench, whose
full-load run keeps all four lanes and their SRAMs busier than the cluster
bench's unit 0 did (71.7 mW against 61.4 mW). Both are estimates that rest on
the SRAMs' power figures.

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
    PASS flat timing (final, propagated clocks): worst slack in ps, setup ss func +34.8, hold ss func +26.0, setup ss shift +1985.6, hold ss shift +25.6, setup ss capture +3112.5, hold ss capture +25.6, hold ff func +6.5, hold ff shift +6.5, hold ff capture +6.5
    PASS clock skew vector_unit (final): all 9185 flops 29.0 ps (latency 267.2 to 296.2 ps), limits 80 ps in a block and 80 ps in all
    PASS clock skew vector_cluster (final): u_unit0 29.0 ps, u_unit1 29.0 ps, u_unit2 29.0 ps, u_unit3 29.0 ps, all 45772 flops 33.2 ps (latency 441.8 to 475.1 ps), limits 80 ps in a block and 100 ps in all
    PASS  IR drop of both levels at 1.25 x full load: VDD 2.49%, VSS 2.89%, at most 3% a rail

All 14 checks passed. Flat timing now times shift with ``scan_en`` free
(141,900 endpoints, against 95,408 in func), since the timer passes no edge
through a clock gate whose test enable is held at 1.

DRC coverage
------------

Sign-off's DRC checks a sample of each die's windows. Further draws with
``--seed`` ran on the same layouts (the GDS hashes equal the release run's),
each with ``-j 3`` or ``-j 4`` into its own folder, and
``scripts/drc_coverage.py`` counted the distinct windows over the release
run's draw and theirs. Every draw passed with no violation.

::

    PASS drc coverage vector_unit: 111 of 204 windows (54.4%, at least 50%) over 5 runs
    FAIL drc coverage vector_cluster: 533 of 1120 windows (47.6%, at least 50%) over 6 runs

The unit's draws used seeds 2 to 5 and the cluster's seeds 2 to 6. Each of
the cluster's draws added fewer new windows (103, 66, 61, 41, 38), so the
draws are not independent of each other, and at that rate two or three more
would be needed to pass half. They did not fit in the time of this release,
and the cluster's coverage stands listed in ``signoff/pending``. The script
failed on one run alone (41 of 204 unit windows, 20.1%) and on two runs of
different layouts, which it refuses.

Not run
-------

Dynamic IR drop, electromigration and any analysis of the SRAMs beyond their
typical-only views. The hand-off package was built in the same clone; its
checks are recorded in ``doc/handoff.rst``.
