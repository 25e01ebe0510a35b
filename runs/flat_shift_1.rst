Flat timing of shift with scan_en held
======================================

Commit ``5ec8dff``, on the routed levels of release 1.0 (the unit's and the
cluster's GDS hash as in ``runs/release_1.rst``). Flat timing had timed shift
with ``scan_en`` free, because with ``scan_en`` held at 1 the timer passed no
clock edge through the clock gates and nearly every register went untimed.
Each level's sign-off times shift with ``scan_en`` held on the same cells, and
finds every register clocked.

Cause
-----

The difference is in the libraries. Both read the same routed design, and the
case value reaches every unit's gates alike (``scan_en`` drives each gate's
``SE`` pin in both levels). The kit's sequential libraries give the clock arc
of each integrated clock gate (``CLK`` to ``GCLK``) the condition
``(ENA) + (!ENA * SE)``. Once ``SE`` is a constant, the timer does not
evaluate that condition as true and disables the arc. Sign-off links copies
of the sequential libraries in which exactly these ten arcs of each library
(one per ``ICG*`` cell) have no condition. The closed gate's arc and the
setup and hold checks on ``ENA`` and ``SE`` keep theirs.

Fix
---

``scripts/icg_arcs.py`` writes copies of the sequential libraries into
``build/lib/icg`` that drop the open gate's condition from the ``GCLK`` arcs
of every cell declared as an integrated clock gate, and nothing else. It fails
on a library whose gates have no such arc. Flat timing links these copies in
every mode and no longer frees ``scan_en``. In shift it now fails when a scan
input (``SI``) has no hold check. ``tests/cases/shift_bad`` runs a gate with
two scan flops both ways in ``make check-cases``: on the kit's library both
scan inputs are untimed and the check fails, on the copies it passes. The
layout flow keeps the kit's files, so no layout changes.

Results
-------

Flat timing in shift, both netlists with their parasitics. The free run is
the release run's own check (``runs/release_1.rst``, ``scan_en`` free, kit
libraries). The held runs were made here, one session a corner at 4 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup
     - Worst hold
     - Endpoints with a hold check
     - Scan inputs with a hold check
   * - SS, ``scan_en`` free, kit libraries
     - +1985.6 ps
     - +25.6 ps
     - 141,900
     - not counted
   * - SS, ``scan_en`` held, copies
     - +3112.5 ps
     - +25.6 ps
     - 95,640
     - 45,855 of 45,855
   * - FF, ``scan_en`` free, kit libraries
     - +2980.5 ps
     - +6.5 ps
     - 141,900
     - not counted
   * - FF, ``scan_en`` held, copies
     - +3511.7 ps
     - +6.5 ps
     - 95,640
     - 45,855 of 45,855
   * - FF, ``scan_en`` held, kit libraries
     - +3548.5 ps
     - +8.2 ps
     - 717
     - 410 of 45,855 (check fails)

Worst hold is the same with ``scan_en`` held or free, and on the same path,
a scan hop inside ``u_unit0``'s write queue::

    Startpoint: u_unit0/u_dma_port.u_write_queue.g_entry[6].entry_data[186]$_DFF_P_
    Endpoint: u_unit0/u_dma_port.u_write_queue.g_entry[7].entry_data[186]$_DFF_P_
    Path Type: min
              6.5   slack (MET)

The held runs time 46,260 fewer endpoints, exactly the scan enable pins of
the 45,855 scan flops and the 405 clock gates, whose checks a constant
``scan_en`` leaves out. The free run's worst setup came from ``scan_en``
itself, as data into those pins. Those paths are gone once it is a constant,
so worst setup in shift rises and is now led by paths from ``rst_n``, timed
at the shift period.

Not run here: capture and func with the copies. The next whole run of
``make checks`` times all six corners and modes on them.
