Pipit-VCL design review
=======================

Before design work the plan was checked against the requirements in a review
(*Pipit-VCL design review of the architecture plan*) that worked concrete
cases through it, recomputed its budgets and reported only faults it could
show. Nothing was run for that review. Findings O (ordinary operation), L (limits, errors and mode changes)
and B (budgets) come from that review, and P1 to P4 are further cases found by
reading the plan. P5 was found in release 1.1 by the bench of ECO 1. E1 to E4
come from a reading of the ECO 2 plan, the interface, the reset synchronizer,
the register RTL, the cluster's crossing entries and the spare-cell script,
before ECO 2 was built. E5 and E6 are faults of release 2.1 at the AXI port
and in ``STATUS``, mended by ECO 3. Every fix below is in *Pipit-VCL plan* or in
*Pipit-VCL interface*.

The bench runs are named ``test=NAME``. Our own scripts are the four-state
reset simulation, the scan shift simulation, the IR map at 1.25 times full
load, the clock-gating count, the idle SRAM enable check and flat timing.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - With one row register a lane must fetch its next row within 2 cycles.
       Segments loaded in whole beats start all lanes on one bank, so four of
       six lanes lose every step and the cluster runs at 32 instead of 48 INT8
       MACs a cycle.
     - critical
     - Two row registers per lane, with the next row requested up to 8 cycles
       ahead, and the bank-spread rule for modes that use one word a cycle.
     - ``test=full_load`` (``int8_macs_per_cycle`` at least 32, which is
       8 x ``LANES`` at the four lanes of the first synthesis),
       ``test=strided_conflicts`` (all lanes on one bank)
   * - O2
     - At 48 MACs a cycle six lanes need at most three row reads a cycle
       (0.75 with row reuse) from four banks. B comes from the broadcast and
       write-back and DMA loads are writes, so no bank reads in every cycle.
     - critical, conflicts with the requirement
     - None in hardware, because reads that feed no MAC are not allowed. The
       full-load run reads as its streams need, the shortfall is a listed
       deviation, and IR charges every SRAM at one access per cycle.
     - ``test=full_load`` prints ``FIGURE bank_read_pct``, recorded with its
       run in the README's deviation row
   * - O3
     - A 20-bit INT8 half is exact for only 31 products. Sixty-four channels of
       127 x (-128) wrap it to a large positive sum where the result should
       saturate to -128.
     - major
     - Background spill adder beside M4 into 32-bit partial sums every 31
       INT8 products, and into 64-bit sums every 255 INT16 products.
     - ``test=int16_long`` (DOT8 for 64 and 1024 channels and DOT16 past 255
       products, extreme operands, against the model), the model's own
       corner-case checks
   * - O4
     - A store read that loses arbitration returns stale data at a fixed
       latency, and a stalled unit misses broadcast beats that it cannot hold
       back.
     - major
     - Valid and ready on ``dma_rd_`` with data in request order,
       ``kb_ready`` with a kernel FIFO, fixed bank priority and a DMA wait of
       at most 16 cycles.
     - ``test=dma_axi`` (stores while other units compute),
       ``test=strided_conflicts`` (one unit stalls during a broadcast)
   * - O5
     - The banks have no write mask, so a 7 x 7 output plane written as whole
       rows overwrites words of the next plane.
     - minor
     - Output runs start and end on row boundaries, and software pads vectors
       to whole rows.
     - ``test=random`` (padded 7 x 7 planes, neighbouring rows checked)
   * - L1
     - After a single store is decoded the queue empties and the root gates
       close with AXI writes outstanding and a bank enable frozen at 1. A BIST
       start is never seen by gated units.
     - critical
     - A root gate closes only when its branch is drained, and opens on an
       operation, a DMA access, a broadcast beat, a BIST start, an APB write
       behind it, or reset.
     - ``test=dma_axi`` (single store from idle), ``test=bist`` (start from
       idle), ``test=idle`` with the idle SRAM enable check
   * - L2
     - At power-on the enable logic closes every root gate, so the gated flops
       see no edge during the synchronous reset and stay unknown.
     - critical
     - Every clock-gate enable is forced on while its domain's reset is
       asserted.
     - four-state reset simulation, ``test=resets``
   * - L3
     - A core reset after 6 of 16 write beats leaves the router waiting for 10
       beats that the next burst then supplies, and the reset edge can
       complete a handshake.
     - critical
     - ``rst_n`` is also the router's ARESETn, and the raw ``rst_n`` forces
       every AXI valid and ready output low.
     - ``test=resets`` (``rst_n`` mid-burst, a command in the first cycle
       after release)
   * - L4
     - BIST started under full load writes patterns under running lanes, and
       done can be seen a ``pclk`` cycle before fail.
     - major
     - The start is refused with ``apb_pslverr`` unless the cluster is
       drained, ``cmd_ready`` is low during BIST, and fail is final before done
       and sampled after it.
     - ``test=bist`` (start during traffic, a macro model made to fail)
   * - L5
     - The 100 to 200 ``pclk`` flops cannot fill a chain of 250 to 275, and
       padding flops are not allowed.
     - major
     - In ``test_mode`` the ``pclk`` domain is clocked from ``clk`` through
       ``clock_mux`` and joins the core chains.
     - scan shift simulation through every chain, with its chain lengths
   * - B1
     - The SRAMs alone draw 154 mW (estimate), 1.66 W/mm² over the cluster.
       With each bump as a single source point the review estimated about
       2.7% of drop, more than the top's part.
     - critical
     - Each bump feeds the grid over its footprint on M9, the M8 and M9
       straps are widened, and the limit is split 0.5% unit and 1.9% top,
       2.4% at full load. The split may move after the first IR run, the sum
       never.
     - ``signoff`` ir at both levels, IR map at 1.25 times full load
   * - B2
     - As O2, from the count of bank cycles.
     - critical
     - As O2.
     - As O2.
   * - B3
     - As L5.
     - major
     - As L5.
     - As L5.
   * - B4
     - Every SRAM input has 50 ps of hold, about five buffers an input, which
       is 3,800 to 5,700 cells a unit and 2,700 at the top, and overfills the
       first outline of 110 x 155 um.
     - major
     - A hold-buffer band at each SRAM pin edge, counted in the outline
       (112.5 x 157.5 um), clock skew in the SRAMs' favour where it helps, and
       outlines set at RTL freeze from the placed area.
     - placed and routed cell counts in the run records against the outline,
       ``signoff`` slack (hold at FF and SS)
   * - B5
     - Units 60 um and more apart cannot all have one load register within
       10 um of their pins.
     - minor
     - One copy of the load, store and broadcast registers beside each unit,
       counted in the top's cells.
     - top placement, ``signoff`` slack at the top, flat timing
   * - P1
     - Nothing orders a read behind an earlier write to the same bank row, so
       an operation queued after a DMA load, or after another operation still
       writing back, can read old data.
     - critical
     - Commands to one unit take effect in queue order. A unit runs one
       operation at a time and starts the next after the previous one's last
       row is written. DMA jobs for a unit wait for its operations and the
       other way round.
     - ``test=ordering``, the model's own corner-case checks
   * - P2
     - When units stall in different cycles, a beat held for a slow unit is
       taken twice by a fast one, or a beat sent while one unit is not ready
       is lost to it.
     - critical
     - ``kb_valid`` is high one cycle a beat, and a beat launches once, only
       when every masked unit's ready is high. A high ready promises room for
       6 beats, so every beat in flight has a place, and a unit always stores
       a valid beat.
     - ``test=strided_conflicts`` (units stalled in different cycles),
       ``test=random``, ``test=full_load``
   * - P3
     - A unit running an FFT fills its FIFO with beats it never uses, holds
       its ready low and stops the broadcast for the others, and its next
       DOT8 then takes the stale words.
     - critical
     - Each ``KB_BCAST`` carries a unit mask, ``kb_valid`` goes only to the
       masked units and only their ready counts. A ``kb_valid`` opens the
       unit's root gate.
     - ``test=ordering`` (a broadcast whose mask leaves out a busy unit),
       ``test=random``
   * - P4
     - An asynchronously asserted core reset drops ``cmd_ready`` or an event
       between two edges of the control processor's clock, which can then
       sample a half-finished handshake.
     - major
     - The assertion of ``rst_n`` is synchronized as well as its release. The
       synchronized reset drives the core flops, the clock-gate enables,
       ``cmd_ready`` and the events. Only the AXI valid and ready outputs,
       whose receiver is reset by the same ``rst_n``, are forced
       asynchronously.
     - ``test=resets`` (``rst_n`` asserted at random phases during commands),
       four-state reset simulation
   * - P5
     - After an APB reset the ``pclk`` side's two synchronizers of the core
       state start from 0, so a core-side access started within two ``pclk``
       cycles of the APB logic leaving reset completes with ``pslverr`` = 1
       while the core runs. Found in release 1.1 by the bench of ECO 1, which
       reads ``ERROR`` in the first cycle after each reset.
     - minor
     - Both synchronizers keep sampling through an APB reset: made by ECO 1
       in release 1.2, part of the sources from release 2.0.
     - ``test=error_unit`` (``ERROR`` read from the first cycle after
       ``presetn`` rises)
   * - E1
     - The last queued command is malformed. ``drained`` rises two cycles
       after its dispatch, but its decode error (code 1) reaches
       ``IRQ_STATUS.error`` one cycle later, so a ``STATUS`` read captured in
       between shows ``drained`` = 1 and no error.
     - major
     - ``STATUS[12]`` is the next state of ``IRQ_STATUS.error`` without its
       clearing term, the held error or one being recorded, and the interface
       promises that a read that shows ``drained`` shows every earlier error.
     - ``test=error_unit`` of ECO 2's bench: ``STATUS`` read one cycle apart
       from the dispatch of a malformed last command until ``drained``, and
       around each clearing write (``runs/eco2_1.rst``)
   * - E2
     - Tying the consensus input of the core reset's OA222 high lets the core
       reset pulse high when ``test_mode`` rises during reset with both clocks
       running. Rebuilding the multiplexer as a sum of products lets it pulse
       low with ``rst_n`` and the synchronized reset both high.
     - major
     - The third term's ``rst_n`` input is driven with ``rst_n & test_mode``
       from a spare inverter and NOR2 (constant 0 in func), and the rebuild is
       dropped. From the next respin, synthesis maps every test-mode
       multiplexer on a reset or clock path to a hazard-free form with the raw
       pin cut in func (``TEST_MUX_RULE``).
     - crossing item of the ECO'd cluster in every mode, ``make
       check-reset-glitch`` (the routed netlists with the layouts' delays,
       ``runs/eco2_reset_glitch_1.rst``), ``make check-test-mux`` on the
       rule's synthesis (``runs/synth_rule_1.rst``)
   * - E3
     - In ``capture``, ``test_mode`` = 1 carries ``rst_n`` to every reset
       register, and those crossings pass only through the capture entry of
       scheme ``other`` for ``rst_n`` and ``presetn``.
     - major
     - Only the ``func`` entry from ``rst_n`` goes. The entries that verify
       ``rst_n`` into its two synchronizers and the capture entry stay.
     - crossing item of the ECO'd cluster in every mode
   * - E4
     - The new read terms of ``STATUS[12]`` and ``ID`` bit 0 land on paths
       whose test-mode hold release 2.0 repaired with inserted cells. A spare
       gate joined ahead of those cells, or fed straight from the APB inputs,
       has no hold delay, and no cell may be added.
     - major
     - The terms join on the flop side of the hold cells and reuse decoded
       selects (the ``ID`` select of ``prdata[1]``, the index-0 decode of the
       ``STATUS`` bits). Hold is timed at FF in func, shift and capture on the
       edited database before the wires are made, and spare buffers are kept
       for delay.
     - the ECO's hold stage (``eco_hold_*.txt``), ``make eco-paths`` and the
       sign-off timing of the ECO'd cluster in every mode
   * - E5
     - The AXI write master releases a burst's data only after the address
       handshake, so against a router that asserts ``awready`` only once it
       sees ``wvalid`` (which AXI allows) ``wvalid`` never rises and every
       store, ``SYNC`` and later command waits until ``rst_n``.
     - critical
     - The burst length enters the write data channel's FIFO when the burst
       is loaded into the AW registers, so the first beat follows ``awvalid``
       by a cycle and never waits for ``awready``: ECO 3, release 2.2.
     - ``test=dma_axi`` of ECO 3's bench (a router that waits for write data,
       under stores of one and of many bursts) and the address-before-data
       check of every run (``runs/eco3_1.rst``)
   * - E6
     - ``drained`` is a register of the previous cycle's state, so in the
       cycle after a command word is taken a ``STATUS`` read shows
       ``drained`` = 1 with one queued word (0x180), and a BIST start can be
       accepted with a word in the queue.
     - major
     - ``drained`` is qualified by the command queue's count in the same
       cycle: ECO 3, release 2.2.
     - ``test=bist`` of ECO 3's bench: ``STATUS`` reads and BIST starts swept
       one cycle apart against an arriving command word
       (``runs/eco3_1.rst``)
