Time of one operation back to back
==================================

We ran ``make op-rate THREADS=4`` and ``make cycle-figures THREADS=4`` in the
working tree on release 2.2's RTL: the last ECO's sources, that is ``rtl/``
with the patches of ECO 2 and ECO 3 (``build/vector_cluster_eco3/src``, as at
``6ed6836``).

Time of one operation
---------------------

``make op-rate`` simulates
``tests/op_rate_probe.sv``, which drives the cluster's ports alone: an AXI
subordinate that answers every read at once with OKAY, no APB traffic, and a
command stream without gaps. After reset it loads all 256 beat rows of every
unit with ``DMA_LOAD`` and both kernel buffers with ``KB_LOAD``, to a ``SYNC``.
Then, for each case:

- run A: two operations on mask 0xF, each after a ``KB_BCAST`` of the 64 beats
  (1,024 kernel words) it takes, buffers 0 and 1 in turn, then a ``SYNC``;
- run B: the same with ten operations;
- each run is timed from the first command word taken to the ``evt_done`` of
  its ``SYNC``, and (B - A) / 8 is the time of one operation in steady state.

Every operation takes 1,024 kernel words: ``DOT8`` with ``swap`` and
``length`` 512 / ``count``, or ``DOT16`` with ``length`` 1,024 / ``count``.
Sources start at row 0 with ``a_lane`` 1 and ``a_step`` 16 (8 above ``count``
32); result rows start at ``o_base`` and never overlap the sources or each
other. An ``evt_error``, a write burst, a command word not taken or a ``SYNC``
without ``evt_done`` within 40,000 cycles fails the run. The run ended with
``PROBE PASS`` and took 49 s. A first run of the same probe on ``rtl/`` alone
(release 2.0's RTL) printed the same 65 lines.

Results
~~~~~~~

Each cycle count is the same for ``DOT8`` and ``DOT16``.

.. list-table::
   :header-rows: 1

   * - Case
     - ``count``
     - ``o_base``
     - ``o_lane``
     - A, B (cycles)
     - One operation (cycles)
     - INT8 MACs a cycle
   * - ``count`` 8, broadcast before each operation
     - 8
     - 600
     - 2
     - 2,089, 10,401
     - 1,039
     - 31.54
   * - the same, one broadcast of 640 beats ahead of all operations
     - 8
     - 600
     - 2
     - 2,089, 10,401
     - 1,039
     - 31.54
   * - the full-load run's operation (``a_lane`` 105, ``a_step`` 2, ``length`` 32), ``DOT8`` only
     - 16
     - 700
     - 12
     - 2,093, 10,421
     - 1,041
     - 31.48
   * - sweep, ``o_lane`` odd
     - 4 to 64
     - 600 to 603
     - 1, 3, 5, 7, 9, 11, 17, 19
     - 2,087, 10,391
     - 1,038
     - 31.57
   * - sweep, ``o_lane`` 2 modulo 4
     - 4 to 64
     - 600 to 603
     - 2, 6, 10, 18
     - 2,089, 10,401
     - 1,039
     - 31.54
   * - sweep, ``o_lane`` a multiple of 4
     - 4 to 64
     - 600 to 603
     - 4, 8, 12, 16, 20
     - 2,093, 10,421
     - 1,041
     - 31.48

The sweep ran ``count`` 4, 8, 16, 32 and 64, each with ``o_lane`` from the rows
that a lane writes (``count`` / 4, at least 1) to four more, at ``o_base`` 600,
and ``count`` 8 with ``o_lane`` 2 to 5 at ``o_base`` 601, 602 and 603
(``DOT8`` only). All 62 of these cases fall in the three rows above; no case
gives another count.

The time of an operation depends on ``o_lane`` modulo 4 alone, not on
``count``, the kind or ``o_base``. A unit row ``R`` lies in bank ``R[1:0]``,
so the four lanes' last result rows lie in four banks for an odd ``o_lane``,
in two banks with two lanes each for ``o_lane`` 2 modulo 4, and in one bank
for a multiple of 4. The three times fit a last write-back of 1, 2 or 4
cycles, one row a cycle in a bank, before the next operation starts; the
waveform was not traced. The 14 cycles without MACs of the shortest gap
(``interface_figures_1``) match 1,038 - 1,024.

``interface_figures_1`` derived 32 x 1024 / 1038 = 31.6 for all 1,024-word
operations back to back from its shortest gap. That holds for an odd
``o_lane`` only; with an even ``o_lane``, as in the full-load run
(``o_lane`` 12), the rate is 31.5. The plan's *Throughput* section and the
README's throughput row now give the three times and rates from this run, and
the integration notes and the plan cite this record for the BIST time and the
shortest gap.

Cycle figures on the released RTL
---------------------------------

``interface_figures_1`` ran ``make cycle-figures`` on ``rtl/``, which is
release 2.0's RTL: the ECO patches were not applied, although that record
names release 2.1. The target now takes the last ECO's sources. On release
2.2's RTL its four bench runs each ended with ``BENCH PASS`` (10 s together):

- BIST holds ``cmd_ready`` low for 2,568 cycles in each of the five BIST runs
  of ``test=bist`` (three as before, two from the BIST starts that ECO 3's
  bench sweeps against an arriving ``SYNC``);
- the gaps between ``DOT`` operations of a unit are the same as in
  ``interface_figures_1``: 14 cycles in 29 cases, 15 to 18 in 11, 168 to 4,057
  in 9.

Seen to fail
------------

The probe's first draft also ran ``count`` 1 and 2. Units discard a ``DOT``
whose ``count`` is not a multiple of 4 (error code 4), so the run printed four
``evt_error`` lines, every later ``SYNC`` stayed undone after 40,000 cycles,
and it ended with ``PROBE FAIL: 28 errors``; ``make op-rate`` stopped on the
missing ``PROBE PASS``. The cases now start at ``count`` 4.

Not run
-------

RTL simulation only, on the netlist neither of the cluster nor of the unit.
Sources with an even ``a_lane``, which put several lanes' operand reads on one
bank (plan, *Bank spread*), were not timed, nor were ``count`` values above
64, stalls of the AXI subordinate or gaps in the command stream.
