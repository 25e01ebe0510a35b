Spare cells and the first layouts of the respin
===============================================

Commits ``f0f979c`` (ECO 1 folded into the sources), ``8d14880`` (spare
cells, setup margins) and ``ad37e18`` (test-mode hold of the cluster). Every layout below is ``make final-vector_unit`` or
``make final-vector_cluster`` at 4 threads, in the working tree's build
folder or in one of its own (``B_SUFFIX``); figures are the flow's final
report (``build/LEVEL/reports/final_figures.txt``), on the final parasitics
with the constraints as sign-off reads them. They are flow figures, not
sign-off's. Release 1.1's are those of its rebuild in the release run of
release 1.2 (``release_3``), which gave release 1.1's GDS.

What the stage does
-------------------

``flow/spares.tcl`` runs as stage ``7_spares`` between global placement and
scan stitching (*Pipit-VCL plan*, Spare cells). Its log:

::

    spares: 24 groups, 360 cells, 1.21% of the 29844 placed function cells
    spares: sequencer 4 groups over 1014 cells
    spares: clock_control 1 groups over 5 cells
    spares: dma_port 7 groups over 2479 cells
    spares: lane0 3 groups over 765 cells        (and 3 for each other lane)

    spares: 22 groups, 330 cells, 1.29% of the 25657 placed function cells
    spares: registers 2 groups over 190 cells
    spares: frontend 3 groups over 765 cells
    spares: axi_read 3 groups over 701 cells
    spares: axi_write 9 groups over 2762 cells
    spares: dma 2 groups over 299 cells
    spares: events 1 groups over 11 cells
    spares: broadcast 2 groups over 281 cells

The share is taken over the placed cells, before the tree and repair add
theirs; over the routed levels the 360 and 330 spares are 1.0% of the unit's
36,293 cells and of the cluster's 33,420. The spares take 41.6 um² in the
unit and 38.2 um² in the cluster (``build/LEVEL/reports/spare_cells.txt``
with the cells' LEF sizes), 0.22% and 0.04% of the cores, so the routed
utilization is 52.70% with spares and 52.48% without in the unit, and 84.52%
and 84.48% in the cluster (cells and macros over the core; the final cluster
below, with 50 more cells, has 84.52% and 84.49%). Outlines, macro
places, pins and the grid are unchanged, since no stage before ``7_spares``
changed.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Unit setup SS
     - Unit hold FF
     - Cluster setup SS
     - Cluster hold FF
   * - release 1.1 (``release_3`` rebuild)
     - +34.0
     - +6.5
     - +70.6
     - +9.5
   * - spares, setup margin 10
     - +23.9
     - +7.8
     - +56.9
     - +8.1
   * - unit at margin 25 (``B_SUFFIX=_m25``)
     - +47.9
     - +9.0
     - +52.7 (margin 10)
     - +9.5
   * - cluster at margin 25, row segments not yet kept
     - 
     - 
     - +61.0
     - +9.7
   * - rows kept, margin 25 at both levels
     - +40.4
     - +9.7
     - +64.7
     - +10.0
   * - final: test-mode hold into and out of the APB registers to 20 ps (``ad37e18``)
     - +40.4
     - +9.7
     - +62.4
     - +9.5

Slack in ps, func mode, from the final report of each layout. The cluster's
second and third rows were laid out against the unit of the row above or
against one built while they ran, and are indicative only.

With spares and the setup margin of 10 ps, the unit's worst setup paths were
lane 3's multiplier products (``g_lane[3].u_lane.m1_a[10]`` into
``u_multiplier.high_low[15]``, +23.9 ps), whose launch clock, behind the
``m1`` gate, came 44 ps after the capture clock behind the ``m2`` gate.
Release 1.1's worst path was a scratchpad read into the spill adder at
+34.0 ps. Timing repair stops once every path clears its margin, so where a
layout lands above 10 ps is chance; the nearest spare group stood 13 um from
that path. A setup margin of 25 ps took the unit to +47.9 ps for 8 um² of
cells. The cluster's worst paths with a margin of 10 were the command data
into the command queue (``cmd_data[11]``, +52.7 ps), through three hold
buffers of the 30 ps port hold margin; release 1.1's were the same port's
paths at +70.6. A margin of 25 gave +61.0 ps. Both levels keep 25 ps.

The first placement rule snapped a group into the row under its site without
looking at x. Rows stop at the macros, and the first row segment at that
height was the west one, so lanes 2 and 3's groups and one DMA group were
pushed up to 66.4 um west, out of their regions. The stage now takes the
segment that holds the site, or the nearest one. On the final layouts a
spare cell stands at most 26.4 um from its group's site in the unit (one DMA
group whose site lay over the bank block, where no row runs; the median is
1.8 um) and 3.7 um in the cluster, and no group spreads over more than
7.9 um (sum of its x and y extents).

.. image:: ../doc/images/vector_unit_spares.png
   :width: 260
   :alt: The unit's spare groups in red

.. image:: ../doc/images/vector_cluster_spares.png
   :width: 320
   :alt: The cluster's spare groups in red

Early checks
------------

- ``make check-cases``: the scan check fails on ``tests/cases/scan_plain_flop``
  (a flop without scan that is no spare) and leaves its spare flop out; every
  other own check still fails on its bad input.
- ``make check-floorplan-vector_unit equivalence-vector_unit``: 19 of 19
  floorplan items pass on the placed unit with spares, and the placed netlist
  is proved equivalent to the synthesized one with the spares in it.
- ``signoff run signoff/vector_unit.toml --only
  structure,size,placement,equiv,crossings,lvs,electrical`` on the unit at
  margin 25 before the row fix: all seven passed. No ``[[allow]]`` entry was
  needed for the tied spare inputs or the open outputs. The run was stopped
  during ``constrained``, since the layout under it was being rebuilt.

Test-mode hold of the cluster
-----------------------------

Sign-off's slack item (``signoff run signoff/vector_cluster.toml --only
slack -j 8``, each in its own folder) was run on the cluster layouts with
spares. On the layout of the row "rows kept, margin 25", hold at FF in
shift and capture was +1.3 ps, on the path from ``scratch[2]`` into
``u_apb_bridge.response_data[0]/SI``: release 1.1 had +7.4 ps there. The
stage ``11_test_hold`` repairs these paths on the global routes, and its own
figure was +12.3 ps at FF, so the paths lost 11 ps between the global-route
estimate and sign-off's parasitics, against 3 ps in release 1.1 (+10.2 ps at
the stage). Why the loss grew was not traced to a cell or a wire; the stage
had repaired these paths to func's margin, which no longer covered it.

The stage was given a margin of its own, ``TEST_HOLD_MARGIN``, and 20 ps at
the cluster. A layout at 20 ps (``B_SUFFIX=_th20``) reached +20.4 ps at the
stage, but sign-off gave -0.3 ps on another path, from
``u_apb_reset.u_sync.q`` into ``u_apb_bridge.response_error/SI``. The stage
had declared false every hold path that started at any register and ended
at a register in clk's domain, so the paths out of the registers behind the
APB clock multiplexer into clk's registers were timed by neither the stage
nor func, whose constraints leave them untimed as a clock crossing. The
stage now declares false only the paths between clk's own registers, and
repairs the paths into and out of the multiplexed registers.

On the final layout the stage added 291 cells and reached +20.4 ps at FF.
Sign-off's slack item on it (``build/signoff/probe_cluster_slack``) passed
54 of 54 items: setup +61.0 ps at SS, hold +9.5 ps at FF in func, shift and
capture alike, so no test-mode path is now worse than func's worst, and the
cluster's test-mode hold is 2.1 ps better than release 1.1's +7.4 ps.
