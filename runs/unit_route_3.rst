Unit lane regions
=================

Commit ``c9d80ef``, four lanes. Run ``make final-vector_unit`` at 4 threads,
first on ``fb8f779`` for the figures before, which rebuilt the layout of
``unit_route_2`` with the same figures, then with the change. A rebuild from
the commit gave the same final DEF.

Cause
-----

The floorplan puts lanes 0 and 1 west of the bank block and lanes 2 and 3
east of it, each beside its scratchpad. Global placement had no such rule.
On the rebuilt ``unit_route_2`` layout, 615 of the 3,315 named lane cells
stood on the wrong side at global route (174, 178, 185 and 78 in lanes 0 to
3). A clock gate and its registers then fall on opposite sides, and the
branch below the gate crosses the bank block. The latest registers at global
route were lane 2's multiplier products, which sat west of the banks behind a
gate east of them:

::

    late 324.6 g_lane[2].u_lane.u_multiplier.product[24]$_DFF_P_/CLK
    late 324.5 g_lane[2].u_lane.u_multiplier.product[22]$_DFF_P_/CLK
    early 263.1 op_valid_in$_DFF_P_/CLK

That gave 61.2 ps of skew at SS on the global routes, and hold at FF fell to
-32.0 ps before repair (``g_lane[1].u_lane.fetch_base[3]`` into
``u_sequencer.a_base[0]``, whose gate hangs on the same late branch).

Fix
---

Global placement now holds each side's lanes to a region of its own
(``flow/vector_unit/lane_regions.tcl``, called from ``flow/place.tcl`` through
``PLACE_REGIONS_SCRIPT``, which the cluster does not set). Synthesis keeps the
hierarchy only in the names of registers, clock gates and macros
(``g_lane[N].u_lane.*``), so a side's group takes those cells of its lanes and
then every unnamed cell whose loads all lie in that group. Logic that also
feeds the banks, the other side, other registers or a port stays free. Each
group holds about 7,300 cells and 1,180 um² at placement.

Each region is a strip over the full core height along its side's outer edge,
with the macros and their keep-outs cut out. The west strip starts at the
core edge and the east strip ends where the boundary band begins, so the band
and the spine-side registers stay free. A strip is widened until it holds its
group at ``LANE_REGION_DENSITY`` percent and must stop short of the hold band
at the bank pins. Global placement keeps every other cell out of a region, so
the size matters. The regions are removed after global placement, because the
buffers that the tree and repair add later join no group and the legalizer
would push them out. The lane cells only move locally from there on.

We tried two densities. At 50% the strips were 18.6 um wide and left an empty
channel of 8 um in front of the west hold band. Global route gave 22.1 ps of
skew and needed 1,545 hold buffers, but the tree stage needed 3,296 and
placement's repair added 575 more inverters, which gave 36,902 cells. At 35%
the strips end 2.1 and 3.3 um from the hold bands (0.5 to 25.4 um and 77.2
to 103.0 um), and we kept that setting:

::

    placement: lanes_west holds 7290 cells of 1178.2 um2 in 0.5 to 25.4 um, 3370.9 um2 free
    placement: lanes_east holds 7369 cells of 1188.2 um2 in 77.2 to 103.0 um, 3398.6 um2 free
    placement: lanes_west has 3 of 7406 cells outside its region
    placement: lanes_east has 11 of 7475 cells outside its region

Every named lane cell stands on its own side after placement and after
fill.

Results
-------

Global route figures are on the routed estimate. The hold figure before repair
is the stage's first report, and the buffer count is what its repair inserted.
The final figures are extracted, and no repair runs after global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``fb8f779``)
     - After
   * - Clock skew at SS, global route
     - 61.2 ps
     - 33.4 ps
   * - Hold WNS at FF before repair, global route
     - -32.0 ps
     - -9.7 ps
   * - Hold buffers inserted, global route
     - 2,019
     - 1,317
   * - Setup WNS at SS, global route, repaired
     - 0 (+31.4 ps)
     - 0 (+26.4 ps)
   * - Overflow, global route
     - 7 edges over the adjusted capacity, none short of tracks
     - 14 edges over the adjusted capacity, none short of tracks
   * - Cells, global route and final
     - 36,127
     - 35,955
   * - Clock skew at SS (FF), final
     - 41.2 (37.3) ps
     - 28.8 (20.0) ps
   * - Hold worst at FF (SS), final
     - +7.3 (+25.0) ps
     - +6.5 (+25.7) ps
   * - Setup WNS at SS, final
     - 0 (+34.9 ps)
     - 0 (+34.0 ps)
   * - Hold WNS at FF before repair, clock tree
     - -35.5 ps
     - -34.0 ps
   * - Hold buffers inserted, clock tree
     - 2,881
     - 3,159
   * - Router violations, wire
     - 0, 323,656 um
     - 0, 345,374 um
   * - Utilization
     - 52.5%
     - 52.5%

Both runs keep the core at 116.5 x 163.1 um. Hold buffers fell from 4,900 to
4,476 in all. The tree stage inserted 278 more than before, but the chains are
shorter, with 937 buffers driving another hold buffer against 1,708 before.
The wire grew by 6.7%, since each lane now keeps to its own side. Before
repair at the tree, setup was -53.4 ps at SS inside lane 0's multiplier
(``low_high[0]`` into ``product[31]``), against +6.4 ps before, and repair
closed it. Detailed routing went from 3,721 violations to none in six passes.

The floorplan check and the equivalence proof of the placed unit both pass
(``make check-floorplan-vector_unit``, ``make equivalence-vector_unit``).

Sign-off
--------

Run ``signoff run signoff/vector_unit.toml --only timing,layout -j 4 --out
build/signoff/unit_tl`` on the routed layout. It took 55 minutes:

::

    PASS  slack        54 of 54 items passed, 1444 s
    PASS  clocks       15 of 15 items passed, 3261 s
    figures: die_area_um2=19298 core_area_um2=18995 cell_area_um2=6137.8 wire_length_um=3.4537e+05 power_mw=61.569 period_ns=0.938 setup_slack_ns=0.035737 hold_slack_ns=0.006182 timed_endpoints=58104 exceptions=2 excepted_endpoints=0
    SIGNOFF PARTIAL vector_unit (not signed off): 14 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, drc, lvs, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``unit_signoff_3``
     - This layout
   * - Setup at SS, every mode
     - +37.7 ps
     - +35.7 ps
   * - Hold at FF, every mode
     - +9.2 ps
     - +6.2 ps
   * - Clock skew
     - 42.8 ps
     - 29.8 ps
   * - Port skew
     - 12.8 ps
     - 13.5 ps
   * - IR drop
     - 0.41% (2.86 mV)
     - 0.41% (2.86 mV)

Every check of both groups passed. The worst setup path is the scratchpad read
into the spill sum of lane 3. The worst hold path is a scan hop in the DMA
write queue (``g_entry[4].entry_data[164]`` into ``g_entry[3]``), in the
boundary band, which no region touches. It is 3.0 ps thinner than in
``unit_signoff_3``, and the cluster's flat timing has not been run on it.

Not checked
-----------

Only sign-off's timing and layout groups ran on this layout. The function,
logic and deck groups, and so DRC, LVS, gate-level simulation and the
equivalence of the final netlist, did not. The cluster was not rebuilt with
the new unit views, so the flat timing across both levels still rests on the
old layout.
