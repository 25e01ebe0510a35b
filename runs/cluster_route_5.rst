Cluster hold repair by path class
=================================

Commits ``0501e34`` and ``8bb0322``, from the layout of ``cluster_route_4``.
The before figures come from the head before them (``fb8f779``), rebuilt from
the committed files, which gave the same 42,042 cells and the same slack as
``cluster_route_4``. The unit was rebuilt with the changed stage scripts and
came out the same (36,127 cells, the same timing views to the byte).

Where the hold buffers sat
--------------------------

Hold repair at the top had added 14,573 of the 42,042 cells. We took the worst
func hold path through each hold buffer, at FF, and sorted the buffers by the
start and end of that path. Buffers with no func path are the ones that the
test mode stage added (scan inputs, resets, and the APB registers behind the
clock multiplexer).

.. list-table::
   :header-rows: 1

   * - Class (start to end)
     - Before
     - After
   * - scan hops (flop to the next flop's scan input)
     - 8,597
     - 2,215
   * - unit outputs into the link registers
     - 3,649
     - 1,950
   * - AXI inputs
     - 1,197
     - 1,484
   * - command port
     - 326
     - 218
   * - APB inputs
     - 269
     - 139
   * - test mode only (scan inputs, resets, APB behind the multiplexer)
     - 253
     - 192
   * - other spine register paths
     - 282
     - 18
   * - total
     - 14,573
     - 6,216

Cause
-----

Most of the buffers were paid for by the margin, not by a miss. Right after
the tree, before repair, only 78 scan hops failed hold at FF and 351 were
under 10 ps, but 7,307 were under the 30 ps margin. That margin had been set
because hold moved by up to 22 ps between the global routes and extraction.
The move came from the clock tree. The stages estimated wires from
``set_wire_rc`` alone, which priced the routed tree far from what extraction
gave:

.. list-table::
   :header-rows: 1

   * - Same routed layout, SS
     - Global route estimate
     - Extraction
   * - mean arrival of the top's registers
     - 481.9 ps
     - 437.6 ps
   * - spread of the top's registers
     - 46.1 ps
     - 22.0 ps
   * - units' ``clk`` pins, early to late
     - 171.3 to 210.1 ps
     - 148.9 to 176.6 ps

Hold on scan hops therefore moved by -29 to +37 ps from the estimate to the
extracted layout, branch by branch. With the extraction rules read before the
estimate, the same layout's estimate gave a mean arrival of 437.5 ps and
unit pins within 0.5 ps of extraction, and hold on scan and register paths
moved by at most 5 ps at 99% of endpoints and 14 ps at worst.

The same mismatch set the units against the spine. The tree builder balanced
each unit's ``clk`` pin against estimated wires, so in flat timing of the
extracted layout the units' registers came 11 to 15 ps before the top's at
FF and 25 to 30 ps before them at SS. Flat timing counts the port budgets from
the mean of all registers, four fifths of them in the units, so every input
port lost about 10 ps of hold there against the cluster's own timing, and
every unit output met its link register that much early. The command queue
itself was not late once extracted: its entries sat 1.3 ps before the top's
mean at FF. Its flat path at +1.6 ps was the OCV derate on a tree without
common path credit, the units' offset, and the estimate's error together:

::

    Startpoint: cmd_data[23] (input port clocked by clk)
    Endpoint: u_frontend.u_queue.g_entry[4].entry[23]$_DFF_P_
     249.6   reference pin u_unit3/u_kernel_fifo.u_beats.g_entry[3].entry_data[44]$_DFF_P_/CLK (early)
     312.0   data arrival time
     301.3   u_frontend.u_queue.g_entry[4].entry[23]$_DFF_P_/CLK (late)
       1.6   slack (MET)

Fix
---

- Every stage from the tree on estimates wires from the extraction rules
  (``ESTIMATE_FROM_RULES``, with the hook in ``tools/``). The tree is built,
  balanced and repaired against the wires that the layout will have.
- Hold margins go by path class (``HOLD_PORT_MARGINS``). Every path keeps the
  unit's 10 ps, the command data 30 ps and the AXI read data and response
  15 ps. For the repair, the registers behind those ports take the difference
  as extra hold uncertainty, which is removed afterwards. The reasons for each
  figure are in ``flow/vector_cluster/config.mk``.
- After the tree, each unit's ``clk`` pin may take delay cells until the
  middle of its registers, read from the unit's view, is nearest the top's
  mean. In this run the view put that middle 3.4 to 5.0 ps after the top's
  mean at FF, so no cell was added.
- The ECO stage stays, and runs only when ``ECO_HOLD_PORTS`` names a port.
  None is named: with their own margin the command data need no buffers
  after routing, and the two on ``cmd_data[27]`` had only taken its setup
  down to +16.3 ps at SS.

From the tree stage and the flat timing of the result:

::

    unit clock balance: u_unit0 0 cells, registers 5.0 ps from the top's mean at fast, -10.1 at slow
    hold margin: cmd_data*, 512 registers, 30 ps
    hold margin: m_axi_r*, 524 registers, 15 ps
    [INFO RSZ-0032] Inserted 2807 hold buffers.          (6,404, at the buffer limit, before)
    PASS flat timing (final, propagated clocks): worst slack in ps, setup ss func +35.2, hold ss func +21.9,
      hold ss shift +34.8, hold ss capture +21.9, hold ff func +9.2, hold ff shift +8.4, hold ff capture +8.4

The units now sit 2.7 to 4.4 ps before the top's registers at FF and 17 to
19 ps before them at SS in flat timing. The worst flat hold at FF is a scan
hop inside a unit (into ``g_lane[1].u_lane.pack[37]``, +8.4 ps in shift and
capture), a path that the cluster's layout does not touch. In func at FF the
top's own worst flat hold is a scan hop at +10.2 ps, and the command port's
worst is +17.7 ps.

Results
-------

Global routing ended with no edge short of tracks (46 over the adjusted
capacity), and detailed routing with no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - cells of the top
     - 42,042
     - 33,924
   * - hold buffers
     - 14,573
     - 6,216
   * - standard-cell power, full load (own check)
     - 35.45 mW
     - 35.51 mW
   * - standard-cell power, idle (own check)
     - 4.24 mW (12.0%)
     - 4.30 mW (12.1%)
   * - setup, func, SS (sign-off)
     - +26.7 ps
     - +57.2 ps
   * - hold, func, FF (sign-off)
     - +8.5 ps
     - +9.9 ps
   * - hold, shift and capture, FF (sign-off)
     - +4.5 ps
     - +7.9 ps
   * - setup and hold at SS, flow's final report
     - +20.7 ps, +30.2 ps
     - +60.5 ps, +21.9 ps
   * - hold at FF, flow's final report
     - +7.8 ps
     - +10.2 ps
   * - flat setup, func, SS
     - +28.6 ps
     - +35.2 ps
   * - flat hold at FF, func, shift, capture
     - +1.6, +5.8, +1.5 ps
     - +9.2, +8.4, +8.4 ps
   * - skew of the top's registers, SS (flow's final report)
     - 22.0 ps
     - 33.8 ps
   * - clock skew and port skew (sign-off)
     - 27.8 ps, 15.7 ps
     - 35.1 ps, 18.9 ps

The before power figures are those of ``checks_final_1`` on the same layout.
Power did not fall with the cells: most of the removed buffers sat on scan
paths, which do not switch in func, so they cost little more than leakage.
The flat figures before are those of ``checks_final_1``, whose SS func run we
repeated with the same result.

Sign-off ran ``--only timing`` into ``build/signoff/cluster_timing_before``
and ``build/signoff/cluster_timing``, and all eight timing checks passed both
times, clocks included. Flat timing and power ran as ``make
check-flat-timing`` and ``make check-power`` with ``STAGE=final``.

Open and not checked
--------------------

- The AXI inputs took 287 more hold buffers than before, at 15 ps of margin
  against 30. We have not traced why.
- The unit clock balance cannot see the units' offset. The view gives only
  the earliest and latest clock tree paths, and their middle lay 16 to 17 ps
  above the units' mean register latency measured flat, at both corners. The
  offset shrank here because the tree was built against better estimates,
  not by that step. A figure for the mean latency in the unit's view would
  let the top's tree aim at it.
- The top's register skew grew from 22.0 to 33.8 ps at SS (35.1 ps in
  sign-off), within the 40 ps that the tree builder is given.
- Only the timing group of sign-off ran. DRC, LVS, routing, IR, equivalence
  and gate-level simulation were not run on this layout, and the IR check and
  the README still read the runs of ``cluster_signoff_2``.
