Cluster sign-off after the unit's run and the command-port ECO
==============================================================

Three whole runs of ``signoff run signoff/vector_cluster.toml`` in this
round, each into ``build/signoff/vector_cluster``.

First run, before the unit's
----------------------------

Commit ``e5c6221``, with the capture-mode reset entry and the butterfly bench
case, on the layout of ``cluster_route_3``, at ``-j 6`` in 72 minutes:

::

    SIGNOFF OPEN vector_cluster (not signed off): 27 passed; open: levels, goals, record
    OPEN  levels  fail vector_unit: no run of its own has judged this GDS
    PASS  ir      drop/VDD: 0.57 % (at most 1.9), drop/VSS: 0.70486 % (at most 1.9)
    figures: power_mw=27.483 macro_power_mw=22.466

Structure (18 listed constant outputs) and crossings (11 of 11) now passed.
The unit's whole run had not been made on this checkout, so the units counted
with no power of their own, and the drop of 0.57% and 0.70% leaves them out.
The run therefore does not stand for the cluster. Sign-off reads a hardened
block's power from its own run, which must come first: ``make signoff`` runs
the unit before the cluster, and we kept that order afterwards. A second run,
started after the unit's, was stopped after 15 minutes when flat timing
failed on the command port (``cluster_route_4``).

Last run, on the layout after the ECO
-------------------------------------

Commit ``f4d423f``, on the layout of ``cluster_route_4``, after the unit's
whole run (``unit_signoff_3``), at ``-j 8``:

::

    PASS  slack        54 of 54 items passed
    PASS  power        4 of 4 items passed
            note: each vector_unit counts with the 61.44 mW of its own run
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 224 of the die's 1120 windows; --seed draws others
    OPEN  levels       fail vector_unit: build/signoff/vector_unit/report.json says OPEN
    OPEN  goals        fail bench_int8_macs_per_cycle: 32 (at least 48)
    OPEN  record       runs/signoff.csv has no row for vector_cluster
    SIGNOFF OPEN vector_cluster (not signed off): 27 passed; open: levels, goals, record;
    not applicable: frozen, antenna, rebuilt, faults

It took 47 minutes. Every open item stands in ``signoff/pending``: the unit's
verdict (its mutants and record), the locked throughput bar of 48, which
assumes six lanes where the first synthesis set four, and the record row.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cluster_signoff_1``
     - This run
   * - Setup slack, func, SS
     - +28.0 ps
     - +26.7 ps (``cmd_data[27]`` into the command queue)
   * - Hold slack, func, FF
     - +5.8 ps
     - +8.5 ps
   * - Hold slack, shift and capture, FF
     - +4.5 ps
     - +4.5 ps
   * - Clock skew of the top's registers, port skew
     - 27.8 ps, 15.7 ps
     - 27.8 ps, 15.7 ps
   * - Power at full load (SRAMs and units as estimates)
     - 273.2 mW
     - 273.3 mW, 268.2 mW of it in macros and units
   * - IR drop, VDD and VSS
     - 1.30%, 1.60%
     - 1.30%, 1.60% (11.2 mV)
   * - Cells over both levels
     -
     - 130,593

The two buffers moved the worst setup path to ``cmd_data[27]`` itself, 1.3 ps
closer than before. Not checked: DRC on the 896 windows that the deck left
out. Flat timing, skew across the cluster and the IR map at 1.25 times full
load are the project's own checks, in the README with this layout.
