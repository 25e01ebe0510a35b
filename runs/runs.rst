Pipit-VCL runs
==============

One row for each layout run that decided something. Slack is at SS with 5%
OCV, in ps. Placed runs use ideal clocks, so hold, overflow and DRC are not
measured there (a dash).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Core (um) and cells
   * - ``unit_place_1`` (six lanes)
     - unit
     - ``2871af6``
     - scan stitch, placed
     - 0 (+5.6)
     - 0
     - -
     - -
     - -
     - 127.6 x 178.7, 38,971
   * - ``unit_place_1`` (four lanes)
     - unit
     - ``cdd40c5``
     - scan stitch, placed
     - 0 (+15.2)
     - 0
     - -
     - -
     - -
     - 116.5 x 163.1, 32,999
   * - ``cluster_place_1``
     - cluster
     - ``59bd5cf``
     - scan stitch, placed
     - 0 (+43.2)
     - 0
     - -
     - -
     - -
     - 295.2 x 340.2, 26,879 own
   * - ``cluster_route_1``
     - cluster
     - ``60f983a``
     - global route, failed
     - -69.7
     - -559.1
     - -38.8
     - 368 tracks
     - -
     - 295.2 x 340.2, 28,639 own
   * - ``cluster_route_2``
     - cluster
     - ``60f983a``
     - GDS
     - 0 (+53.2)
     - 0
     - +5.4
     - 0 (29 edges over adjusted)
     - 0
     - 307.2 x 340.2, 31,912 own
   * - ``cluster_route_3``
     - cluster
     - ``bb8cfbb``
     - GDS
     - 0 (+24.6)
     - 0
     - +5.1
     - 0 (43 edges over adjusted)
     - 0
     - 307.2 x 340.2, 42,040 own
   * - ``unit_route_1``
     - unit
     - ``bac2792``
     - GDS
     - 0 (+21.3)
     - 0
     - +8.8
     - 0 (18 edges over adjusted)
     - 0
     - 116.5 x 163.1, 35,121
   * - ``unit_route_2``
     - unit
     - ``7409087``
     - GDS, sign-off
     - 0 (+37.7)
     - 0
     - +9.2
     - 0 (7 edges over adjusted)
     - 0
     - 116.5 x 163.1, 36,127
   * - ``cluster_signoff_1``
     - cluster
     - ``bb8cfbb``
     - sign-off, whole
     - 0 (+28.0)
     - 0
     - +4.5
     - 0
     - 0
     - 307.2 x 340.2, 42,040 own
   * - ``cluster_route_4``
     - cluster
     - ``f4d423f``
     - GDS, ECO on the routed layout
     - 0 (+20.7)
     - 0
     - +7.8
     - 0
     - 0
     - 307.2 x 340.2, 42,042 own
   * - ``unit_signoff_3``
     - unit
     - ``b44540c``
     - sign-off, whole
     - 0 (+37.7)
     - 0
     - +9.2
     - 0
     - 0
     - 116.5 x 163.1, 36,127
   * - ``cluster_signoff_2``
     - cluster
     - ``f4d423f``
     - sign-off, whole
     - 0 (+26.7)
     - 0
     - +4.5
     - 0
     - 0
     - 307.2 x 340.2, 42,042 own
   * - ``unit_route_3``
     - unit
     - ``c9d80ef``
     - GDS, sign-off timing and layout
     - 0 (+35.7)
     - 0
     - +6.2
     - 0 (14 edges over adjusted)
     - 0
     - 116.5 x 163.1, 35,955
   * - ``cluster_route_5``
     - cluster
     - ``8bb0322``
     - GDS, sign-off timing
     - 0 (+60.5)
     - 0
     - +10.2
     - 0 (46 edges over adjusted)
     - 0
     - 307.2 x 340.2, 33,924 own
   * - ``release_1`` (unit)
     - unit
     - ``edb6814``
     - clean clone to GDS, whole sign-off and release bars
     - 0 (+35.7)
     - 0
     - +6.2
     - -
     - 0
     - 116.5 x 163.1, 35,955
   * - ``release_1`` (cluster)
     - cluster
     - ``edb6814``
     - clean clone to GDS, whole sign-off and release bars
     - 0 (+60.2)
     - 0
     - +7.4
     - -
     - 0
     - 307.2 x 340.2, 33,093 own
   * - ``release_2`` (unit)
     - unit
     - ``6f92278``
     - clean clone to GDS (same GDS as ``release_1``), whole sign-off and release bars
     - 0 (+35.7)
     - 0
     - +6.2
     - -
     - 0
     - 116.5 x 163.1, 35,955
   * - ``release_2`` (cluster)
     - cluster
     - ``6f92278``
     - clean clone to GDS (same GDS as ``release_1``), whole sign-off and release bars
     - 0 (+60.2)
     - 0
     - +7.4
     - -
     - 0
     - 307.2 x 340.2, 33,093 own
   * - ``eco1_1``
     - cluster
     - ``7bec937``
     - ECO 1 on the released filled database to GDS, partial sign-off with ``--record``
     - 0 (+60.0)
     - 0
     - +4.9
     - -
     - 0
     - 307.2 x 340.2, 33,096 own
   * - ``release_3`` (unit)
     - unit
     - ``a298a0f``
     - clean clone to GDS (same GDS as ``release_2``), whole sign-off and release bars
     - 0 (+35.7)
     - 0
     - +6.2
     - -
     - 0
     - 116.5 x 163.1, 35,955
   * - ``release_3`` (cluster)
     - cluster
     - ``a298a0f``
     - clean clone to GDS (same GDS as ``release_2``), whole sign-off
     - 0 (+60.2)
     - 0
     - +7.4
     - -
     - 0
     - 307.2 x 340.2, 33,093 own
   * - ``release_3`` (ECO 1)
     - cluster
     - ``c0c4a6c``
     - ECO 1 in the clean clone (same GDS as ``eco1_1``), whole sign-off and release bars
     - 0 (+60.0)
     - 0
     - +4.9
     - -
     - 0
     - 307.2 x 340.2, 33,096 own
   * - ``spares_1`` (unit)
     - unit
     - ``8d14880``
     - spare groups after global placement, setup margin 25, to GDS (flow figures)
     - 0 (+40.4)
     - 0
     - +9.7
     - -
     - 0
     - 116.5 x 163.1, 36,293
   * - ``spares_1`` (cluster)
     - cluster
     - ``ad37e18``
     - spare groups, test-mode hold repaired to 20 ps, to GDS (flow figures; sign-off slack item: +61.0, hold +9.5 in every mode)
     - 0 (+62.4)
     - 0
     - +9.5
     - -
     - 0
     - 307.2 x 340.2, 33,470 own
   * - ``release_4`` (unit)
     - unit
     - ``6c115a4``
     - clean clone to GDS (same GDS as ``spares_1``), whole sign-off and release bars
     - 0 (+44.1)
     - 0
     - +9.0
     - -
     - 0
     - 116.5 x 163.1, 36,293
   * - ``release_4`` (cluster)
     - cluster
     - ``6c115a4``
     - clean clone to GDS (same GDS as ``spares_1``), whole sign-off and release bars
     - 0 (+61.0)
     - 0
     - +9.5
     - -
     - 0
     - 307.2 x 340.2, 33,470 own
   * - ``eco2_1``
     - cluster
     - ``c6f0854``
     - ECO 2 in metal alone on release 2.0's filled cluster: nine spare gates, 27 changed nets, to GDS (own timing of the touched endpoints; sign-off slack item +61.4, hold +9.5)
     - 0 (+63.1)
     - 0
     - +9.5
     - -
     - 0
     - 307.2 x 340.2, 33,470 own
   * - ``release_5`` (unit)
     - unit
     - ``e86a54f``
     - clean clone to GDS (release 2.0's GDS), whole sign-off and release bars
     - 0 (+44.1)
     - 0
     - +9.0
     - -
     - 0
     - 116.5 x 163.1, 36,293
   * - ``release_5`` (cluster)
     - cluster
     - ``e86a54f``
     - clean clone: release 2.0's cluster to its GDS, ECO 2 on it (same GDS as ``eco2_1``), whole sign-off and release bars
     - 0 (+61.4)
     - 0
     - +9.5
     - -
     - 0
     - 307.2 x 340.2, 33,470 own
   * - ``eco3_1``
     - cluster
     - ``84dea89``
     - ECO 3 in metal alone on release 2.1's filled cluster: existing nets and seven spare gates, 33 changed nets, to GDS (first list -6.3 at SS on the ``awready`` path; final list: own timing of the touched endpoints; sign-off slack item +42.1, hold +9.5)
     - 0 (+42.0)
     - 0
     - +9.5
     - -
     - 0
     - 307.2 x 340.2, 33,470 own
   * - ``release_6`` (unit)
     - unit
     - ``6ed6836``
     - clean clone: unit to its release 2.0 GDS, whole sign-off and release bars
     - 0 (+44.1)
     - 0
     - +9.0
     - -
     - 0
     - 116.5 x 163.1, 36,293
   * - ``release_6`` (cluster)
     - cluster
     - ``6ed6836``
     - clean clone: release 2.0's cluster and ECO 2 to their GDS, ECO 3 on them (same GDS as ``eco3_1``), whole sign-off and release bars
     - 0 (+42.1)
     - 0
     - +9.5
     - -
     - 0
     - 307.2 x 340.2, 33,470 own
