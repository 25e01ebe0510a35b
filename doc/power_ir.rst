Pipit-VCL power and IR report
=============================

The cluster runs from one always-on supply (VDD, VSS at 0.7 V typical) and
saves power in idle by clock gating and by keeping every SRAM disabled. These
notes give the power of the routed cluster in the bench's three workloads, the
power grid as built, and the static IR drop of both levels. The layouts are
those of the release run ``release_1``. Every figure names the run that made
it.

The SRAMs have only typical-only views and no measured power. Their power
comes from the per-macro estimates of the specification, and every figure that
contains SRAM power, the IR drop included, is an estimate. Standard-cell power
needs no SRAM data, so it is not marked.

Workloads
---------

The bench's workloads are simulated on the routed netlists of both levels, and
the activity of each steady-state window is annotated on every cell pin
(720,544 of 720,544 pins). Power is computed at the typical corner with the
extracted parasitics (``make checks STAGE=final``, run ``release_1``).

.. list-table::
   :header-rows: 1

   * - Workload
     - Activity
     - Window
   * - full load
     - ``DOT8`` with ``swap`` on all four units, 32 INT8 MACs a cycle
     - 2,933 ns
   * - idle
     - clocks running, no command queued
     - 3,752 ns
   * - partial load
     - ``u_unit0`` running a radar FFT, the other units idle
     - 10,025 ns

Standard-cell power
-------------------

The kinds are the groups of the power analysis. The clock tree holds the
clock buffers, inverters and clock gates, sequential holds the flops, and
combinational everything else.

.. list-table::
   :header-rows: 1

   * - mW
     - Full load
     - Idle
     - Partial load
   * - sequential
     - 12.44
     - 1.13
     - 3.60
   * - combinational
     - 12.57
     - 1.25
     - 3.33
   * - clock tree
     - 10.69
     - 1.93
     - 3.88
   * - standard cells
     - 35.69
     - 4.31
     - 10.81
   * - share of full load
     - 100%
     - 12.1% (at most 15%)
     - 30.3% (at most 40%)
   * - clock tree share
     - 30.0%
     - 44.7%
     - 35.9%

Run: ``release_1`` (``check-power`` and its figure files).

By level
~~~~~~~~

The split by level comes from the same netlists, parasitics and activity,
with each unit instance summed over the cells inside it. ``check-power``
writes it beside the kinds (``release_1``). The SRAMs are left out here.

.. list-table::
   :header-rows: 1

   * - mW
     - Full load
     - Idle
     - Partial load
   * - ``u_unit0``
     - 8.09
     - 0.43
     - 7.07
   * - ``u_unit1``
     - 8.09
     - 0.43
     - 0.43
   * - ``u_unit2``
     - 8.10
     - 0.43
     - 0.43
   * - ``u_unit3``
     - 8.09
     - 0.43
     - 0.43
   * - four units
     - 32.36
     - 1.72
     - 8.36
   * - top's own cells
     - 3.32
     - 2.60
     - 2.45
   * - standard cells
     - 35.69
     - 4.31
     - 10.81

An idle unit draws 5.3% of its full-load power. The top's free-running logic
changes little between workloads and makes up 60% of the idle power, so the
idle fraction depends mostly on the spine.

Idle and partial load
~~~~~~~~~~~~~~~~~~~~~

By design the root gates of all four units and of the spine's DMA, kernel
buffer and BIST branches close in idle. What remains is the free-running part:
each unit's port receive registers and gate enables, the command front end,
the events and the core side of the APB crossing, and the trunk of the clock
tree up to the root gates. The clock tree is the largest kind in idle for this
reason.

.. list-table::
   :header-rows: 1

   * - Gating figure
     - Measured
     - Run
   * - flops behind a clock gate
     - 98.6% (unit 98.8%, top 97.6%), at least 92%
     - ``release_1``
   * - SRAM enable pins high in the idle window, RTL and routed netlists
     - 0 of 50, on 34 SRAMs
     - ``release_1``

SRAM power (estimate)
---------------------

The specification gives each macro's power at one access per cycle. The IR
analysis charges every SRAM at that rate in full load, although the workload
reads far less (12.5% of bank cycles, see the README's deviations). For the
power of the workloads themselves we also scale each macro's estimate by the
share of cycles in which its enable is high in the routed netlists' activity
of ``release_1`` (the high time of each SRAM's enable pins in the
workload's activity file, read with ``scripts/saif.py``). A two-port scratchpad counts one access in a cycle in
which either port is enabled, and its two ports are taken to be enabled in
the same cycles.

.. list-table::
   :header-rows: 1

   * - Macro
     - Estimate at one access a cycle
     - Count
     - Enabled, full load
     - Enabled, partial load
   * - bank ``fakeram_256x64``
     - 4.0 mW
     - 16
     - 12.7% each
     - 15.3% in ``u_unit0``, 0 elsewhere
   * - scratchpad ``fakeregfile_64x64``
     - 3.0 mW
     - 16
     - 3.1% each
     - 3.6% in ``u_unit0``, 0 elsewhere
   * - kernel buffer ``fakeram7_256x256``
     - 9.0 mW
     - 2
     - 6.1% (``u_kbuf0``), 0 (``u_kbuf1``)
     - 0

The estimates are the locked ``[power.macro_mw]`` figures of sign-off. No
enable is high in idle (``release_1``), so the estimates give no SRAM
power there. The typical-only views do give leakage, 0.129 mW a macro,
4.38 mW for all 34.

.. list-table::
   :header-rows: 1

   * - mW, estimate
     - Full load
     - Idle
     - Partial load
   * - SRAMs at one access a cycle (IR basis)
     - 130.0 (units 4 x 28.0, top 18.0)
     - 0
     - 28.0 (``u_unit0``)
   * - SRAMs at the measured enable share
     - 10.1 (units 4 x 2.39, top 0.55)
     - 0
     - 2.87 (``u_unit0``)
   * - SRAMs from the typical-only views
     - 146.2 (units 4 x 35.1, top 5.9)
     - 4.38 (units 4 x 1.03, top 0.26)
     - 38.6 (``u_unit0`` 35.3)

The last row is what the views' own power tables give for the same activity
(``release_1``, macro group). It grows with the cycles in which a macro's
clock runs rather than with its accesses (partial load, with one unit's eight
macros clocked, gives about a quarter of full load), so we use it only for the
leakage.

Cluster power (estimate)
------------------------

.. list-table::
   :header-rows: 1

   * - mW, estimate
     - Full load
     - Idle
     - Partial load
   * - standard cells
     - 35.69
     - 4.31
     - 10.81
   * - SRAMs at one access a cycle
     - 130.0
     - 0
     - 28.0
   * - cluster, SRAMs at one access a cycle
     - 165.7
     - 4.31
     - 38.8
   * - cluster, SRAMs at the measured share
     - 45.8
     - 4.31
     - 13.7

Sign-off analyses its own full-load window, the whole ``test=full_load`` run
of each level's own bench (4,349 ns for the unit, 5,817 ns for the cluster),
and charges every SRAM with the locked estimate on top of the power that its
view gives. The cluster counts each unit at the unit's own figure. That is the
power under the IR figures below.

.. list-table::
   :header-rows: 1

   * - Sign-off power at full load, estimate
     - Total
     - SRAMs and units
     - Run
   * - ``vector_unit``
     - 71.7 mW
     - 62.3 mW of SRAMs (28.0 of them the estimates)
     - ``release_1``
   * - ``vector_cluster``, units as 71.73 mW each
     - 314.3 mW
     - 309.4 mW
     - ``release_1``

Power grid
----------

The top repeats the unit's rails and M5 and M6 straps in the spine and the
channel. A unit's supply pins are its M6 straps, 31 of each net, which
the cluster's M7 straps cross and join through vias. The units carry no M7, so
over the unit columns M7 gets two more strap pairs in each 10.8 um pitch. M8
and M9 form a mesh of wide bands under the bumps. Straps are counted in the
routed DEFs of ``cluster_route_4`` and ``unit_route_2``, and the release
layouts of ``release_1`` have the same.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width, pair spacing
     - Pitch
     - Where
     - Straps of each net
   * - M1, M2
     - horizontal
     - 0.018 um
     - every row boundary (0.27 um), the nets alternating
     - unit core, spine and channel
     -
   * - M5
     - vertical
     - 0.12 um, 0.072 um
     - 5.4 um, and 1.08 um over the scratchpads
     - unit core, spine and channel
     - 62 in a unit, 57 in the top
   * - M6
     - horizontal
     - 0.288 um, 0.096 um
     - 5.4 um
     - unit core (the unit's pins), spine and channel
     - 31 in a unit, 63 in the top
   * - M7
     - vertical
     - 0.544 um, 0.48 um
     - 10.8 um, 3.6 um over the units
     - whole core
     - 71
   * - M8
     - horizontal
     - 2 um straps at 3.2 um, bands of 3 (8.4 um)
     - 25 um, VDD and VSS bands 12.5 um apart
     - whole core
     - 39 (13 bands)
   * - M9
     - vertical
     - 2 um straps at 3.2 um, bands of 5 (14.8 um)
     - 50 um, VDD and VSS bands 25 um apart
     - whole core, one band under each bump column
     - 30 (6 bands)

A unit's supply pins run the full width of its core (116.478 um). Each net has
31 straps of 0.288 um at a 5.4 um pitch, the VDD and VSS straps of a pair
0.096 um apart, which gives the cluster's M7 straps a via site every 5.4 um
along each of them.

The SRAMs have their supply on M4 rails and block M1 to M4. The M5 straps that
cross them join those rails, and each scratchpad gets extra M5 straps at
1.08 um, because the core's M5 crosses its 8.36 um width only once or twice.

The bumps are 16 um squares, 36 VDD and 42 VSS, each net on a 50 um grid with
the two grids 25 um apart in x and y (``signoff/vector_cluster.bumps.toml``,
from the routed DEF of ``cluster_route_4``, whose M9 bands are unchanged in
``release_1``). Each bump feeds the M9 straps of its band at points 2 um apart
over its footprint. The integration notes give
the bump centres.

Static IR drop (estimate)
-------------------------

Sign-off analyses each level at its full-load power above, with the bumps as
sources at the top and the M6 pins at the unit. At the top, each unit counts
as one current point at its centre, since the top sees the unit only as a
block with its power. The drops of the two levels add, so the 3% limit at 1.25
times full load is split into 0.5% for the unit and 1.9% for the top at full
load, 2.4% in all.

.. list-table::
   :header-rows: 1

   * - Level, rail
     - Worst drop at full load
     - Own limit
     - Where (um, from the level's lower left corner)
     - Run
   * - unit, VDD
     - 0.48% (3.34 mV)
     - 0.5%
     - scratchpads of lanes 0 and 2 (4.7, 121.9) and (96.7, 121.9)
     - ``release_1``
   * - unit, VSS
     - 0.44% (3.10 mV)
     - 0.5%
     - the same scratchpads
     - ``release_1``
   * - top, VDD
     - 1.52% (10.61 mV)
     - 1.9%
     - current point of ``u_unit1`` (61.5, 85.0)
     - ``release_1``
   * - top, VSS
     - 1.87% (13.09 mV)
     - 1.9%
     - current point of ``u_unit3`` (251.1, 85.3)
     - ``release_1``
   * - top's own cells, VDD
     - 0.73% (5.11 mV)
     -
     - channel, west part (62.3, 171.5)
     - ``release_1``
   * - top's own cells, VSS
     - 0.59% (4.15 mV)
     -
     - beside the AXI pins on the north edge (168.2, 342.4)
     - ``release_1``

The unit's drop and the top's drop under the units are higher than before the
release, because the unit's power now comes from the unit's own bench, which
keeps all four lanes and their SRAMs busier than the cluster bench's
``u_unit0`` did (71.7 mW against 61.4 mW).

Our own IR check adds, for each unit copy, the unit's worst drop to the top's
worst drop inside that unit's outline, and scales the sum to 1.25 times full
load, since static drop grows in proportion to the load current. The sum is
an upper bound, because it adds the worst of each level wherever they lie.

.. list-table::
   :header-rows: 1

   * - Rail at 1.25 times full load
     - Top
     - Unit
     - Both levels
     - Limit
     - Run
   * - VDD
     - 1.89% under ``u_unit1``
     - 0.60%
     - 2.49%
     - 3%
     - ``release_1``
   * - VSS
     - 2.34% under ``u_unit3``
     - 0.55%
     - 2.89%
     - 3%
     - ``release_1``

The top's own cells, away from the units, reach 0.93% of VDD and 0.83% of VSS
at 1.25 times full load. VSS leaves 0.11% of the 3%, all of it resting on the
SRAM power estimates.

The map shows VDD on the left and VSS on the right, from dark blue at no drop
to red at 3%, with the units' SRAMs left blank (``make doc/images/ir_map.png``).
The units stand out because each carries its own drop on top of the top's
drop at its current point, which is uniform over the unit in this sum. The
east units are worst on VSS and the west units on VDD.

.. image:: images/ir_map.png
   :width: 420
   :alt: Static drop of VDD and VSS over the cluster at 1.25 times full load

Not analysed
------------

- Dynamic drop. Only static drop from average power was analysed, with no
  switching waveforms, decoupling or package model.
- Electromigration. The IR runs report the largest current in a grid resistor
  (0.70 mA in the unit, 6.7 mA in the cluster, ``release_1``), but no check
  held the grid or the signal wires to current-density limits.
- The drop of the package and the bumps, which lies outside the 3% limit.
- SRAM power from real macro data. Every SRAM figure rests on the per-macro
  estimates or on the typical-only views.
- Power at the slow and fast corners. Every power figure is at the typical
  corner.
- The unit's current spread over its M6 pins in the top's analysis. The top
  draws each unit's current at one point, which overstates the top's drop
  under a unit but was not measured against a spread model.
- Leakage at temperature, and power during scan shift and BIST.
