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

    @RELEASE_RUNS@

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

    @OWN_CHECKS@

DRC coverage
------------

@DRC_COVERAGE@

Not run
-------

Dynamic IR drop, electromigration and any analysis of the SRAMs beyond their
typical-only views. The hand-off package was built in the same clone; its
checks are recorded in ``doc/handoff.rst``.
