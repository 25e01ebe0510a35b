ECO 1 on the released cluster
=============================

ECO 1 adds the unit field ``ERROR[5:4]`` and ID revision 2 to the cluster of
release 1.1 (*Pipit-VCL interface*, Errors and APB registers). The released
RTL, model, bench, scripts and databases stay as they are, and make still
rebuilds release 1.1 from them. The change is carried by three patches in
``eco/eco1/``, which make applies to a copy of the sources, and by a script
on the released cluster's filled database. The unit is not touched, and its
GDS keeps release 1.1's SHA-256 (``60be0dd8...``).

The figures below come from commit ``7bec937`` in the main checkout (layout
with ``THREADS=4``), whose ECO'd layout is the same as that of the release
run (same GDS SHA-256, ``8018354f...``). The sign-off figures come from the
release run, ``runs/release_3.rst``.

The patches
-----------

.. list-table::
   :header-rows: 1

   * - Patch
     - Lines added
     - Lines removed
     - What it changes
   * - ``rtl.patch``
     - 24
     - 6
     - ``core_registers.sv``: the unit number registered with the code
       (``new_unit``) and recorded with it (``error_unit``), read at
       ``ERROR[5:4]``. ``apb_registers.sv``: ``ID`` 0x5643_4C02, and the two
       core-state synchronizers keep sampling through an APB reset
   * - ``model.patch``
     - 212
     - 18
     - the new ``ID``, the units that may stand in the field, and a clear
       whose order against the latest errors is open
   * - ``tb.patch``
     - 384
     - 5
     - ``test=error_unit`` and the ``ERROR`` check of every other test

The bench patch was first run on the patched RTL before the synchronizer
change. ``test=error_unit`` then failed on one check: ``ERROR`` read in the
first ``pclk`` cycle after ``presetn`` rose completed with ``pslverr`` = 1
while the core ran, where the interface says that such a transfer completes
normally. The ``pclk`` side's view of the core state was reset with the APB
logic and took two more cycles to return. The RTL patch now keeps those two
synchronizers out of the APB reset (design review P5). With it, all twelve
bench runs pass on the patched RTL. The patched bench fails on the released
RTL (``test=error_unit`` with 82 errors, ``test=idle`` and ``test=resets`` on
the ``ID`` read), and the released bench still passes on the released RTL.

Finding the changed cones
-------------------------

No tool computes a functional patch, so ``scripts/eco_cones.py`` compares
the patched synthesis with the released one, endpoint by endpoint (register
and clock-gate inputs, macro inputs and outputs ports), on cones that end at
registers, macros, clock gates and ports. The endpoints that differ take the
new cone, and a cone stops early at any net whose logic the routed layout
already drives from the same cell.

- The first comparison was structural, with sizes, flavours and buffers set
  aside. It flagged 1,747 endpoints, because synthesis had built the shared
  synchronous-reset term with other gates.
- Random simulation of both netlists (4,096 words, blocks leaning to 0 or 1)
  then flagged only 10, but missed ``ID`` bits 0 and 1: the read of ``ID``
  needs a dozen address and control bits at once, and was never hit.
- The script now takes an endpoint as unchanged only where the structure is
  the same or the SMT solver proves the two cones equal. Of 2,044 endpoints
  that simulate alike in another structure, 2042 were proved equal. The first
  solver runs reported 1,052 differences, because the cell functions were
  passed to it in the simulator's syntax; that was fixed before any patch
  was written. Sign-off's ``equiv`` and ``rtl`` checks then prove the result.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - endpoints of the patched synthesis
     - 22,155
   * - changed endpoints (D pins of 12 registers, clock pins of 4 new flops)
     - 16
   * - new gates and flops
     - 20 and 4
   * - nets of the routed layout that the new cones read
     - 23
   * - gates left without a load
     - 21

The 16 changed endpoints are ``response_data[4]`` and ``[5]`` of the APB
bridge (``ERROR``'s read bits), ``prdata[0]`` and ``[1]`` (``ID``), both
stages of both core-state synchronizers, and the four new flops. The added
cells are five ``INVx1``, three ``OA332x1``, two each of ``OAI21x1``,
``OA33x2`` and ``AO32x1``, one each of ``OR2x2``, ``OA22x2``, ``OA211x2``,
``AO221x1``, ``AND3x1`` and ``AND2x2``, and four ``SDFHx1``. The removed
cells are the ten gates of the old read cones, the four NOR gates of the
synchronizers' reset terms and seven hold and repair buffers on those cones.

The layout change
-----------------

``flow/eco_cones.tcl`` runs on ``build/vector_cluster/13_fill.odb``. It
removes the fill, makes the edits inside an incremental global route, sweeps
the gates whose outputs no longer reach a load, places each new cell at the
middle of the cells it connects to and legalizes with every released cell
locked. Each new flop joins the scan chain of the nearest flop on its clock
net, between that flop and its successor, so four chains grow by one flop.
The nets whose pins changed lose their wires and are routed again. Fill,
views, extraction and the GDS then follow as for any level. The whole change
took 3 min 40 s, and detailed routing ended with no violation.

.. image:: ../doc/images/vector_cluster_eco1_routed.png
   :width: 420
   :alt: The ECO's cells in red among the released cells of the cluster

The picture was made by ``make images`` at ``42241a8``, whose Makefile held
its target; the target left with the ECO when ECO 1 joined the sources.

Most of the new cells sit in the west channel beside the APB registers, and
the rest near the core registers in the spine.

Other faults met on the way:

- The released hold buffers are ``dont_touch``, so the sweep stopped at the
  first one until it cleared the flag of a cell it removes.
- A net reached twice in the sweep was read after it had been destroyed.
- The new flops were first named with plain brackets, unlike the released
  ones, whose brackets are escaped in the database.

Goals and frozen items
----------------------

The goals come from the cone analysis, before the layout was changed: 24
cells added, 21 removed, none moved. Nets added, removed or with changed pins
came to 104. Sign-off counts 122 rerouted nets: the 24 new nets, the 21
removed ones and 77 whose wires changed, 18 of which the router re-wired
beside a changed net (a clock leaf net among them). The goal allows a quarter
more than the 104, 130.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - ECO 1
   * - ``cells_added``
     - at most 24
     - 24
   * - ``cells_removed``
     - at most 21
     - 21
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_resized``
     - (none set)
     - 0
   * - ``nets_rerouted``
     - at most 130
     - 122

``[frozen]`` compares the ECO'd layout with the released final DEF, keeping
ports, pin shapes, pin order, outline, placement and the clock tree. All
seven items pass. Placement allows the 21 removed cells, and the clock tree
the four new flops on its leaf nets, each listed by name in
``signoff/vector_cluster_eco1.toml``.

Timing
------

The patch's endpoints were timed in func on both layouts with their final
parasitics and the unit's views (``make eco-paths``, ps, without sign-off's
derate). A dash stands for an endpoint that the released layout lacks, and
``INF`` for an endpoint that hold does not time (the synchronizers' first
stages).

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup SS, released
     - Setup SS, ECO 1
     - Hold FF, released
     - Hold FF, ECO 1
   * - ``response_data[4]``
     - 211.0
     - 255.3
     - 81.9
     - 55.6
   * - ``response_data[5]``
     - 192.9
     - 410.6
     - 63.5
     - 44.5
   * - ``prdata[0]``
     - 579.0
     - 637.1
     - 55.4
     - 32.0
   * - ``prdata[1]``
     - 608.8
     - 627.3
     - 64.2
     - 61.9
   * - ``u_core_pin_sync.q``
     - 9430.8
     - 9824.2
     - 36.0
     - 32.0
   * - ``u_core_sync.q``
     - 9486.5
     - 9818.3
     - 29.6
     - 25.3
   * - ``error_unit[0]``, ``[1]``
     - -
     - 167.0, 151.6
     - -
     - 90.2, 93.5
   * - ``new_unit[0]``, ``[1]``
     - -
     - 210.3, 216.7
     - -
     - 66.2, 54.0
   * - scan inputs of the new flops
     - -
     - 741.9 to 761.2
     - -
     - 33.6 to 40.1
   * - scan inputs after the new flops
     - 744.6 to 769.1
     - 647.9 to 721.7
     - 18.8 to 42.8
     - 47.2 to 59.3
   * - whole cluster
     - 69.2
     - 67.7
     - 9.5
     - 9.5

No new path comes near the cluster's worst, so the ECO needed no timing
repair, and none was run.

Sign-off's figures of the ECO'd cluster, from a partial run of every check
but mutants, gate simulation, DRC and LVS in the main checkout (the logic
checks in another partial run, all passing), against release 1.1's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO 1
   * - setup at SS, func
     - +60.2 ps
     - +60.0 ps
   * - hold at FF, func
     - +9.5 ps
     - +9.5 ps
   * - hold at FF, shift and capture
     - +7.4 ps
     - +4.9 ps
   * - setup at SS, shift and capture
     - +3,121.7 ps
     - +2,995.2 ps
   * - clock skew
     - 27.0 ps
     - 26.5 ps
   * - power at full load
     - 314.31 mW
     - 314.36 mW
   * - wire length
     - 702,527 um
     - 703,378 um
   * - registers, synthesized cells
     - 9,115, 19,996
     - 9,119, 20,010

Hold in the test modes lost 2.5 ps at the worst scan hop, from
``request_write`` of the APB registers to ``response_data[8]``. The two
``error_unit`` flops joined the clock leaf of ``error_count[7]``, which also
clocks ``response_data[8]``, and its load rose from 11.4 to 14.9 fF. That
leaf's sinks are now clocked 1.5 ps later, with an edge of 14.9 ps against
11.6, which raises the flop's hold time by 0.9 ps. The data arrival is the
same to 0.1 ps. The hop keeps 4.9 ps. A later ECO should take new flops'
clock from a leaf whose sinks have more hold margin.
