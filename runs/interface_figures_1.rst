Cycle counts of BIST and of operation gaps
==========================================

We ran ``make cycle-figures THREADS=4`` in the working tree on release 2.1's
RTL (``rtl/``, as released). It simulates ``tests/cycle_probe.sv``, which
holds the cluster's testbench and watches a few of its signals, under four of
the bench's own runs: ``test=bist``, ``test=int16_long`` and ``test=random``
with seeds 1 and 2. Each run ended with ``BENCH PASS``. The four runs take
about two minutes together.

BIST
----

The probe counts the cycles in which ``cmd_ready`` is low, from the cycle
after ``bist_accept`` to the first cycle in which ``cmd_ready`` is high again.
``cmd_ready`` is a register, so it falls one cycle after the accepted start.

.. list-table::
   :header-rows: 1

   * - Run
     - BIST runs
     - ``cmd_ready`` low (cycles)
   * - ``test=bist``
     - 3 (from idle, with kernel words left, after idle)
     - 2,568 in each

March C- makes 10 passes over the 256-word macros (2,560 cycles), so 8
cycles go to starting and ending the run. The bench's own message prints 2,523, because it
counts from the end of the APB write, which completes about 45 cycles after
the start is accepted. The integration notes gave that figure as the time
``cmd_ready`` is low, which it is not.

Gap between operations
----------------------

For each unit the probe counts the cycles without a kernel word taken between
the last word of one ``DOT`` operation and the first word of the next. A gap
counts only where the next operation was in the unit's queue at the last word
and kernel words were waiting throughout, so that neither the command stream
nor the broadcast holds it.

.. list-table::
   :header-rows: 1

   * - Gap (cycles)
     - Cases
   * - 14
     - 29
   * - 15 to 18
     - 11
   * - 168 to 4,057
     - 9

The shortest gap, 14 cycles, is the write-back of the last results before the
next operation may start. Its longer cases were not examined one by one. The
probe also counts an ``FFT`` or ``SPLOAD`` between two ``DOT`` operations as
part of a gap, since they take no kernel words, which accounts for some of the
long cases. Within an operation the full-load run holds 32.00 INT8 MACs a
cycle, so 1,024-word operations back to back give 32 x 1024 / 1038 = 31.6.

Not run
-------

The figures are from RTL simulation only. The probe reads internal signals of
the released RTL and was not run on a netlist.
