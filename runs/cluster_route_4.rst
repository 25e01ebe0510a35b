Command port hold in flat timing
================================

Commit ``f4d423f``, continuing ``cluster_route_3`` (rebuilt from the
committed files, the same 42,040 cells and slack). Flat timing of the routed
cluster with the four units' netlists and parasitics (``make checks
STAGE=final``) failed hold in func and capture at both corners, on one input:

::

    FAIL  check-flat-timing  setup ss func +28.6, hold ss func -7.3, hold ss capture -7.4,
                             hold ff func -5.5, hold ff capture -5.5, shift +30.1 (SS) and +5.8 (FF)

    Startpoint: cmd_data[27] (input port clocked by clk)
    Endpoint: u_frontend.u_queue.g_entry[5].entry[27]$_DFF_P_
      382.7   reference pin u_unit0/g_lane[0].u_lane.m1_base[1]$_DFF_P_/CLK
      479.7   data arrival time
      487.0   data required time (queue entry clock at 479.1)
       -7.3   slack (VIOLATED)

All five failing endpoints were queue entries behind ``cmd_data[27]``. The
port budgets count from the register closest to the mean clock arrival. With
the cluster alone, sign-off sees only the top's registers, and this path had
+5.8 ps. Flat, the units' 36,740 registers take the mean about 95 ps earlier,
while the command queue's entries sit behind their own clock gates at the late
end of the top's tree. The flat reference is the one that the chip will see,
so the layout had to change.

A new flow stage, ``12_eco``, runs a level's ECO script on the detail-routed
database before fill. The cluster's (``flow/eco.tcl``) puts two ``BUFx2`` cells
between ``cmd_data[27]`` and its loads, legalizes them (0.8 um of movement),
takes the port net's wires off and routes the changed nets again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After the ECO
   * - flat hold, func, SS
     - -7.3 ps
     - +11.9 ps
   * - flow's final report, setup at SS
     - +24.6 ps
     - +20.7 ps
   * - flow's final report, hold at FF
     - +5.1 ps
     - +7.8 ps
   * - router violations
     - 0
     - 0
   * - cells
     - 42,040
     - 42,042

The other modes and corners of flat timing after the ECO are in
``cluster_signoff_2`` with the whole sign-off of this layout.
