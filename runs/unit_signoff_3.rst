Unit sign-off with the unit-level bench
=======================================

Commit ``b44540c``, on the layout of ``unit_route_2``, rebuilt from the
committed files (the same 36,127 cells, the same slack in the flow's final
report). Run ``signoff run signoff/vector_unit.toml -j 8 --out
build/signoff/vector_unit``. It took 41 minutes.

::

    OPEN  mutants      1 of 2 items passed, 2126 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN vector_unit (not signed off): 26 passed; open: mutants, record;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every other check passed, with the figures of ``unit_signoff_2``: setup
+37.7 ps at SS, hold +9.2 ps at FF, clock skew 42.8 ps, port skew 12.8 ps,
IR drop 0.41% (2.86 mV), 61.4 mW at full load (54.8 mW of it in the SRAMs,
estimate), coverage 98.9% of lines and 98.4% of branches by the cluster bench
alone.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Bench
     - Caught (all)
     - Run
   * - cluster bench alone
     - 23 of 30 (76.7%)
     - ``unit_signoff_2``, and ``unit_mut2`` with the butterfly case
   * - with ``tb/vector_unit_tb.sv`` as an extra bench
     - 24 of 30 (80.0%)
     - this run

The unit bench drives the unit's own ports and catches ``unit_busy`` held at
0, which the cluster's own operation count hides. Six survive:

- 20, 22, 29: the second write-back slot of lanes 0 and 1. A row there waits
  only while a bank is taken by reads or by a lane of lower number. A probe in
  a scratch copy of the lane, over 60 butterfly layouts and the DOT cases of
  the bench, saw a row finish while the one before it still waited only in
  lane 3, never in lanes 0 to 2. Mutant 29 needs a third row while both slots
  are full, which the sequencer's limit of two row groups a lane rules out.
- 27: lane 2's flag that all its rows are written, held true. An operation
  then ends when lanes 0, 1 and 3 are written. Lanes leave their last rows in
  step, and lane 2 wins a shared bank before lane 3, so lane 2 is never the
  last.
- 8, 15: the root gate's enable without the busy look-ahead, and held open in
  reset. The wake term opens the gate in the same cycles and the gate only
  saves power, so no port changes.

The control draw passed at 17 of 20 (85%). The record row needs a passing
run. Both items stand in ``signoff/pending``.
