Pipit-VCL plan
==============

Pipit-VCL is one cluster of the SoC's vector accelerator, built in ASAP7 for a
core clock of 1.066 GHz (0.938 ns). It contains four copies of one hardened
vector unit placed two by two on either side of a central spine. Each unit has
four vertical lanes with 16-bit words, four local memory banks and one
scratchpad for each lane, and every lane multiplies either one INT16 pair or
two INT8 pairs in each cycle. The spine holds the command front end, a 256-bit
AXI4 master, two kernel buffers that broadcast interleaved kernels to the
units, the APB registers and memory BIST. Everything except APB runs on the
core clock ``clk``.

What is seen at the ports and registers is defined in *Pipit-VCL interface*,
and this plan does not repeat its tables. How a chip uses the cluster is in
*Pipit-VCL integration notes*.

The sizes in this plan were first derived before synthesis. The first
synthesis corrected the cell counts and set the lane count (see Sizing), and
the outlines were frozen at RTL freeze from the synthesized area (see
Floorplan). Every figure that rests on the SRAM power estimates or on the
typical-only SRAM timing views is marked as an estimate.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Own cells, planned
     - Own cells, first synthesis
     - SRAMs
   * - top
     - ``vector_cluster``
     - 1
     - 14,000
     - 19,981
     - 2 kernel buffers ``fakeram7_256x256`` (256 x 256)
   * - hardened partition
     - ``vector_unit``
     - ``u_unit0`` (NW), ``u_unit1`` (SW), ``u_unit2`` (NE), ``u_unit3`` (SE)
     - 27,000
     - 27,968
     - 4 banks ``fakeram_256x64``, 4 scratchpads ``fakeregfile_64x64`` (1R1W)
   * - cluster
     - both levels
     -
     - 122,000
     - 131,853
     - 34

``LANES`` is a parameter of ``vector_unit`` with a legal range of 4 to 8. Its
default is 4, set from the first synthesis (see Sizing). The cluster instantiates the four units by name, without a
parameter override, so hierarchical paths have no brackets. A unit has
``4 + LANES`` SRAMs, 8 with four lanes, which gives 34 in the cluster. Every SRAM sits behind its
wrapper (``sram_bank``, ``sram_scratch``, ``sram_kernel``), every clock gate
behind ``clock_gate``, every clock multiplexer behind ``clock_mux`` and every
synchronizer behind ``sync_2ff``. Both clocks of the scratchpad come from the
same gated core clock.

The planned counts are those of the requirement, for six lanes. The first
synthesis (run ``unit_sizing``) moved both levels:

- The unit came out at 27,968 cells with four lanes, 3.6% over the plan, and at
  35,890 with six. About half of its 9,185 flops are the input queues (kernel
  FIFO, operation queue and both DMA queues of 8 entries each), which the
  promise of room for 6 transfers at a boundary registered on both sides
  needs and which do not shrink with the lanes. Four lanes is therefore the
  count nearest the plan.
- The top came out at 19,981 cells, 43% over the plan. Its 9,115 flops are
  almost half of it: the register copies beside each unit (892 flops a unit,
  which review finding B5 added after the count was set) and the DMA
  engine's beat buffers and registers (3,749 flops). ASAP7 flops have only an
  inverted output, so they also bring most of the top's 5,526 inverters.

The locked ``cells`` limits of sign-off are 54,000 for the unit and 28,000 for
the top, twice each level's planned count. This is on purpose. Synthesis
settings alone (registers kept or merged, mapping and sizing effort) move a
count by about half, and a limit at the plan would judge the settings rather
than the design.

Data flow
---------

- The control processor writes 64-bit commands to ``cmd_``. The front end
  queues them, decodes them at the head of the queue and hands them to three
  engines: the units, the DMA engine and the broadcast engine.
- The DMA engine moves 256-bit beats between AXI and the units. A beat is one
  64-bit row in each of a unit's four banks at one bank row.
- Kernels are loaded into one kernel buffer while the other broadcasts. Every
  broadcast beat carries 16 interleaved 16-bit kernel words to the units in the
  command's mask.
- In a unit, the sequencer generates the row addresses, the arbiter grants one
  access per bank per cycle, and a crossbar carries 64-bit rows from the banks
  to the lanes and results back.

Lanes
-----

Each lane takes operand A from the banks and operand B from the broadcast
(``DOT8``, ``DOT16``) or from its own scratchpad (FFT twiddles). The lane has
five stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Register at its end
   * - M1
     - operand A from the row register, operand B from the kernel FIFO or the scratchpad
     - 16-bit A, 16-bit B, mode
   * - M2
     - four signed 9 x 9 partial products a1b1, a1b0, a0b1, a0b0
     - 4 x 18 bits
   * - M3
     - INT16: sum of the four products with their shifts. INT8: select of two products
     - one 32-bit or two 16-bit products
   * - M4
     - 40-bit split add into the accumulator with its enable, and the spill adder beside it
     - one 40-bit or two 20-bit accumulators
   * - M5
     - shift right, round half up, saturate
     - 16-bit result, packed into 64-bit rows

Multiplier
~~~~~~~~~~

Each 8-bit half of A and B is extended to 9 bits before M2. An INT8 subword
and the high byte of an INT16 word are extended with their sign, and the low
byte of an INT16 word with a zero. Four signed 9 x 9 multipliers therefore
serve both modes, and the INT16 product is
``(a1b1 << 16) + ((a1b0 + a0b1) << 8) + a0b0``.

In INT8 mode the high half takes a1b1 and the low half a0b0. With the swap on,
the high half takes a0b1 and the low half a1b0. This is the subword swap of the
reference paper on subword permutations (Section II-B), built as that paper
suggests for an ASIC, as a select among partial products that are computed
anyway. No operand multiplexer stands in front of the multipliers, so the swap
adds one 2:1 select in M3 and nothing to M2. In ``DOT8`` with ``swap`` the
select alternates each cycle. The first use of an A word pairs it with ``b``
unswapped and the second with ``c`` swapped, as the ``DOT8`` formula of the
interface states. One loaded A word thus serves two input channels of two
kernels.

Accumulator
~~~~~~~~~~~

The accumulator is 40 bits, built as two 20-bit halves. In INT16 mode the
carry from bit 19 passes into bit 20 and the add is one 40-bit add of the
sign-extended 32-bit product. In INT8 mode the carry into bit 20 is cut, and
each half adds its own sign-extended 16-bit product. The add, its enable (the
lane holds on a stall) and the load select (restart with a product or with a
bank word) all close in M4 in one cycle. The cut is one AND gate on the carry,
so both modes have the same 40-bit path.

A half is exact only over a limited run of products, so long reductions spill
into the scratchpad.

.. list-table::
   :header-rows: 1

   * - Mode
     - Product range
     - Accumulator range
     - Exact for
     - Spill every
     - Partial sum
   * - INT8, each half
     - -16,256 to +16,384
     - 20 bits signed, up to +524,287
     - 31 products (31 x 16,384 = 507,904)
     - 31 products
     - 32 bits, two halves in one 64-bit scratchpad row
   * - INT16
     - -1,073,709,056 to +1,073,741,824 (2^30)
     - 40 bits signed, up to 2^39 - 1
     - 511 products
     - 255 products
     - 64 bits, one scratchpad row

A 32nd INT8 product of -128 x -128 would reach 524,288 and wrap. For INT16 we
spill at 255 products, half the exact run, which leaves one bit of headroom in
the 40-bit accumulator. The partial sums have ample room. The longest ``DOT8``
output (``length`` 1023 with ``swap``) adds 2,046 products into each half, at
most 33.5 million against 2^31, and the longest ``DOT16`` output adds 1023
products, less than 2^40 against 2^63.

When a half reaches its spill count, its value moves into the spill adder
beside M4 and the accumulator restarts with the next product in the same cycle,
so the MAC never stalls for a spill. The spill adder reads the partial-sum row
(``sp_row``) through the scratchpad's read port in M1 and writes the sum back
from M4. The first spill of an output writes without adding. The last spill of
an output goes straight to M5, which therefore sees the whole sum. A spill
comes at most every 31 cycles, so the scratchpad ports are mostly free.

FFT butterfly
~~~~~~~~~~~~~

The radix-2 butterfly of the 16-bit radar FFT uses two features of M4. The
accumulator can be loaded from a bank word shifted left by 15 (the
``ar * 2^15`` term), and a product can be subtracted instead of added. Each of
the outputs ``Xr``, ``Xi``, ``Yr`` and ``Yi`` of a channel is one load and two
multiply-add or multiply-subtract steps, with the twiddle words from the
scratchpad as operand B. The largest magnitude is 3 x 2^30, well inside 40
bits, so FFT outputs never spill.

Shift, round and saturate
~~~~~~~~~~~~~~~~~~~~~~~~~

M5 adds ``2^(shift-1)`` (nothing for a shift of 0), shifts right by ``shift``
and clamps to 16 bits or to two 8-bit subwords. ``shift`` is 15 for an unscaled
FFT stage and 16 for a stage scaled by one half. M5 packs four results into a
64-bit row, and only whole rows are written, because the banks have no write
mask. Vectors are padded to whole rows by software.

Operand path
------------

A lane's operand read reaches its operand register in three cycles when it
wins arbitration, one cycle inside the limit of four.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
     - Register at its end
   * - 1
     - sequencer row address, bank arbitration, bank enable
     - the SRAM's own address and enable inputs, and the lane tag beside the bank
   * - 2
     - SRAM read, then the four-way select across the unit to the lane
     - 64-bit row register at the lane
   * - 3
     - word select and operand staging
     - 16-bit operand register (M1)

Cycle 2 is the critical one. The SRAM's clock-to-output is 218 ps in its
typical-only view, 240 ps with the 10% derate. Of the 910 ps left after 28 ps
of setup uncertainty, 670 ps (estimate) remain for the four-way select, up to
about 70 um of wire with its repeaters, and the row register's setup. The
banks sit in the middle of the unit for this reason. In cycle 1 the arbiter
drives the SRAM's address and enable directly, against a setup time of 50 ps
(55 ps with the derate, estimate).

Each lane has two 64-bit row registers and requests its next row while it uses
the current one, up to 8 cycles ahead. With ``swap`` a row lasts a lane 8
cycles, so the lanes need ``LANES`` reads in every 8 cycles. Even with all four
lanes on one bank, half of that bank's cycles stay free. If the spare
fourth cycle is needed, it is spent on a register in the select path, which the
8-cycle window absorbs.

Sequencer
---------

The sequencer of a unit generates every row address in the unit, modulo 1024.
A unit row ``R`` lies in bank ``R[1:0]`` at bank row ``R[9:2]``.

- Operand reads in ``DOT8`` and ``DOT16`` are linear within an output (one row
  every four words) and strided between outputs (``a_step``) and between lanes
  (``a_lane``).
- FFT rows are strided by step, group and lane, and row B is row A plus
  ``o_base``.
- Result rows are strided between lanes (``o_lane``) and advance by one row for
  every four outputs.
- ``SPLOAD`` rows are strided by ``a_step``, with scratchpad rows linear from
  ``sp_row``.
- DMA beat rows are linear from the command's beat row, and wrap from 255 to 0.

The interface gives the formulas for each operation. Every lane's address is
the lane 0 address plus a per-lane offset of ``l * a_lane`` (or ``l * o_lane``
for results), so all lanes step together.

Bank spread
~~~~~~~~~~~

At one step, lane ``l`` reads the bank ``l * a_lane`` further on, modulo 4.
Without ``swap`` (``DOT16``, or ``DOT8`` without the swap) a lane needs a new
row every 4 cycles, and one bank gives at most four reads in 4 cycles, so no
bank may hold the current rows of more than four lanes. An odd ``a_lane`` puts
at most two lanes on a bank and an ``a_lane`` of 2 modulo 4 puts three. An
``a_lane`` that is a multiple of 4 puts every lane on one bank and costs a
third of the rate. Conflicts change timing, never results.

Bank arbitration
----------------

Each bank grants one access per cycle in a fixed priority: lane operand reads,
then result write-back, then DMA. A DMA access that has waited 16 cycles is
granted ahead of the lanes, and the lanes stall for that cycle. A lane read
that loses stalls the whole lane pipeline of its unit, so the lanes stay in
step. The front end keeps DMA jobs and operations of one unit apart in time
(interface, section *Engines and ordering*), so with the present command set a
DMA access never meets a lane read and the bound of 16 cycles is not reached
from the cluster's ports. We keep the priority and the bound so that the unit
stays correct without relying on that rule.

Command front end
-----------------

The front end holds 8 command words. It decodes the command at the head of the
queue, waits until its engine can accept it, and blocks every later command in
the meantime. A two-word ``UNIT_OP`` is decoded once both words are in the
queue. The encodings and the waiting rules for each command are given in the
interface (sections *Commands* and *Engines and ordering*). Commands to one
resource therefore take effect in queue order, a unit runs one operation at a
time, an operation starts only after the previous one has written its last row,
and DMA jobs for a unit wait for its operations and the other way round.

A ``UNIT_OP`` is sent once, in one cycle, to every unit in its mask when all
their ``op_ready`` are high. Each unit queues it and runs it on its own memory.
A unit reports completion with ``unit_done`` and a discarded illegal operation
with ``unit_error``, and the front end turns these into command completion and
error code 4, with the lowest discarding unit's number in ``ERROR[5:4]``.

Unit ports are registered on both sides of the boundary, within about 10 um of
their pins. A ready output that is high promises room for 6 more transfers,
which covers the round trip through the four registers.

DMA engine
----------

The DMA engine runs ``DMA_LOAD``, ``DMA_STORE`` and ``KB_LOAD`` one at a time.
It splits a job into INCR bursts of 1 to 16 beats that never cross a 4 KB
boundary, keeps up to four read and four write bursts outstanding, and tags all
bursts of a job with one ID. Read data and write responses come back in order.

- Load data leaves one register after the AXI read channel and is registered
  again in one copy beside each unit's ``dma_wr_`` pins.
- Store data is requested on ``dma_rd_`` only when the engine has room for it.
  It returns in request order, at least 4 cycles later, is registered beside
  the unit's pins and then passes a registered four-way select to the AXI write
  channel.
- A burst's length enters the write data channel's FIFO when its address is
  loaded into the AW registers, so its first beat can leave one cycle after
  ``awvalid`` rises, whether or not ``awready`` has come.
- ``KB_LOAD`` writes consecutive rows of one kernel buffer.

A response other than OKAY does not stop the job, and the job ends with one
error (code 2 or 3). The register copies beside each unit are counted in the
top's cells and are kept apart in synthesis, because one register cannot sit
within 10 um of four units that are 60 um and more apart.

Kernel buffers and broadcast
----------------------------

The two kernel buffers work as a ping-pong pair. ``KB_LOAD`` fills one while
``KB_BCAST`` sends from the other. A broadcast reads rows ``first`` to
``first + rows - 1`` of its buffer, ``repeats`` times over.

- Each ``KB_BCAST`` carries a unit mask. ``kb_valid`` goes only to the units in
  the mask, and only their ``kb_ready`` counts.
- A beat is launched once, with ``kb_valid`` high for one cycle, and only when
  every masked unit's ``kb_ready`` is high. It is never repeated.
- A high ``kb_ready`` promises room for 6 beats, so every beat in flight has a
  place, and a unit stores every valid beat it receives in its kernel FIFO.
- The beat is registered at the buffer, again in one copy beside each unit's
  ``kb_`` pins, and again inside the unit.
- A ``kb_valid`` opens the unit's root clock gate.

The kernel FIFO holds 8 beats (2,048 bits) in each unit. Its ready is high
only while at most one beat waits in it, and 6 more beats can be in flight
behind a high ``kb_ready``, so every beat has a place. An idle unit with an
empty FIFO therefore takes 3 beats ahead of its operations, and later beats of
a broadcast wait until operations use them. At full rate a unit takes one word
a cycle, one beat every 16 cycles, so the buffers are read far below their
port rate.

Events and registers
--------------------

``evt_done`` pulses when a ``SYNC`` completes, ``evt_error`` pulses once for
each recorded error, and ``evt_irq`` is a level from ``IRQ_STATUS`` and
``IRQ_ENABLE``. The event registers are in the core domain.

APB-side registers (``ID`` 0x5643_4C02, ``SCRATCH``, ``CORE_STATE``) live in
the ``pclk`` domain and answer without wait states. Core-side registers are reached through
a request and acknowledge crossing built from ``sync_2ff`` pairs, with the
address and data held stable across it, which costs about four ``pclk`` wait
states. ``CORE_STATE[0]`` is the core domain's reset state passed through a
``sync_2ff`` into ``pclk``.

Memory BIST
-----------

Each unit has a March C- controller that tests its 8 macros in parallel, and
one in the spine tests the two kernel buffers. March C- takes 10 operations a
word, so the 256-word macros need 2,560 cycles and the whole run stays under
the 4,000 cycles of the interface.

- One APB write to ``BIST_CTRL`` starts all 34 macros. It is synchronized into
  ``clk`` and reaches the units as ``bist_start``.
- The start is accepted only while the cluster is drained, otherwise the write
  ends with ``apb_pslverr`` = 1. ``drained`` is a register of the other
  conditions, qualified by the command queue's count in the same cycle, so a
  word that has just been queued holds the start off. ``cmd_ready`` stays low
  while BIST runs.
- Each unit's ``bist_fail`` is final before its ``bist_done`` rises. The APB
  side samples the fail bits only after it has seen done, so done and fail
  cross as one qualified crossing.

Clock gating
------------

Each unit has a root clock gate within 10 um of its ``clk`` pin, ahead of its
whole tree. Only the receive registers of the unit's ports and the enable logic
run free, which is under 8% of the unit's flops. In the spine the DMA engine,
the kernel buffers and BIST have root gates of their own, while the command
front end, the event logic and the core side of the APB crossing run free.
Register groups inside every branch get fine gates through ``clock_gate``. The
target is that at least 92% of all flops sit behind a clock gate.

A root gate closes only when its branch is drained:

- the command queue is empty and every unit is idle with its write-back done
- no AXI transaction is outstanding and BIST is idle
- every SRAM enable register is 0

A root gate opens on an ``op_valid``, a DMA access, a ``kb_valid``, a BIST
start, an APB write to a register behind it, or reset. The enable is taken from
the free-running receive registers, so the edge that moves a transfer out of
them is never gated off. Every gate's enable is forced on while its domain's
reset is asserted, so that every synchronously reset flop sees edges during
reset. Every gate's test enable is ``scan_en``. In idle no SRAM has its enable
asserted.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. The ASAP7 scan
flops have no asynchronous reset, so every flop uses a synchronous reset, and
both clocks run during reset. In ``shift`` and ``capture`` the reset
synchronizers are bypassed by ``test_mode``.

Synthesis maps the core reset's bypass multiplexer (``test_mode ? rst_n :
synced``) to one OA222 cell, ``(!test_mode | rst_n) & (test_mode | synced) &
(rst_n | synced)``. In ``func``, with ``test_mode`` at 0, that is ``synced``
alone, but the third term still ties ``rst_n`` to the cell, so sign-off's
crossing search, which cuts paths only by the case analysis, sees the raw pin
reach every register that the core reset clears. Release 2.0's sign-off
configuration lists these crossings with the cell's function as the reason,
and they are taken on that reason without a structural check.

The consensus term is wanted. With ``rst_n`` and ``synced`` both low it holds
the output low while ``test_mode`` changes, and without it the reset releases
for an inverter delay when ``test_mode`` rises during reset. A sum of products
instead pulses low when both inputs are high. ECO 2 therefore drives the third
term's ``rst_n`` input with ``rst_n & test_mode`` from two spare gates, which
is constant 0 in ``func`` and keeps the term's hold, and the ``func`` entry
goes from the ECO's configuration (*After release 2.0: ECO 2*, below).

From the next respin, synthesis maps every test-mode multiplexer on a reset or
clock path, the core reset's, ``presetn``'s and the APB clock multiplexer's, to
``func & (test | !test_mode) | test & test_mode`` (``TEST_MUX_RULE = 1``). The
raw test pin enters only an OR2 and an AND2 whose outputs ``test_mode`` holds
at 1 and 0 in ``func``, so the case analysis cuts it, and the output holds
while ``test_mode`` changes with both data inputs equal. ``make check-test-mux``
checks the three properties on the synthesized netlists. The rule stays off
for release 2.0's base, whose layouts must rebuild to their GDS hashes, and
turns on with the next layout of both levels built from synthesis. Its first
synthesis shows two things to settle then. The synchronizer modules are kept
apart for the rebuild, so synthesis maps about a thousand registers of the
cluster with synchronous-reset names and adds about 170 cells. The clock
multiplexer's form leaves ``pclk`` structurally in the test clock's cone in
``shift`` and ``capture``, so the test-mode constraints must stop ``pclk``
there (runs/synth_rule_1.rst).

Core reset alone
~~~~~~~~~~~~~~~~

- Both the assertion and the release of ``rst_n`` pass a ``sync_2ff`` into
  ``clk``. The synchronized reset drives the core flops, the clock-gate
  enables, ``cmd_ready`` and the events, so a running control processor sees
  them change only on a clock edge. The units get this reset through one more
  register.
- The raw ``rst_n`` forces the AXI outputs ``awvalid``, ``wvalid``,
  ``arvalid``, ``bready`` and ``rready`` low at once, without a clock edge.
  ``rst_n`` is also the router's ARESETn, so both sides of the port abandon
  their transactions together and no handshake completes after the assertion.
- The command queue, the engines, BIST, the kernel FIFOs and the core-side
  registers are cleared, memory contents become undefined, and every SRAM
  enable is 0.
- APB-side registers keep their values. A core-side APB access during the reset
  ends with ``apb_pslverr`` = 1 and read data 0.

APB reset alone
~~~~~~~~~~~~~~~

- The raw ``presetn`` forces ``apb_pready`` and ``apb_pslverr`` low at once.
- The APB-side registers return to their reset values, and the release is
  synchronized into ``pclk``.
- The core domain runs on. Commands, DMA, broadcasts, BIST and events are not
  affected, and a core-side access in flight is abandoned.
- The two ``sync_2ff`` that carry the core state into ``pclk`` keep sampling
  through an APB reset, so the ``pclk`` side's view of the core state is right
  from the first cycle after the release (*Pipit-VCL design review*, P5).

The interface gives the cycle counts and what the first access after each
reset returns.

Throughput
----------

Each lane retires one MAC operation a cycle, which is one INT16 or two INT8
MACs. The cluster's peak rate is therefore 4 units x ``LANES`` x 2, or
8 x ``LANES`` INT8 MACs a cycle, which is 32 with four lanes and 48 with six. The full-load
workload is a pointwise INT8 layer (``DOT8`` with ``swap``) on all four units,
and the testbench measures the rate at the ports over a steady-state window of
that run (``FIGURE int8_macs_per_cycle``).

The rate is that of one operation. A unit starts an operation once the
previous one has written its last row, so at least 14 cycles without MACs pass
between two operations of a unit. Operations of 1,024 kernel words each, back
to back on all four units, take 1,038 cycles when the lanes' last result rows
lie in four banks (odd ``o_lane``), 1,039 in two (``o_lane`` of 2 modulo 4) and
1,041 in one (a multiple of 4), whatever the kind and ``count`` (4 to 64
measured, odd ``a_lane``). That is 31.6, 31.5 and 31.5 INT8 MACs a cycle; the
full-load run's operations (``o_lane`` 12) give 31.5 (``make cycle-figures``
and ``make op-rate``, in ``interface_figures_2``).

The requirement's full load also asks for every bank to read in every cycle.
At 32 MACs a cycle (48 with six lanes) that cannot happen.

.. list-table::
   :header-rows: 1

   * - Per unit and cycle
     - Reads needed
   * - A words, one word serving two cycles with ``swap``
     - 4 lanes x 1/2 = 2 words (3 with six lanes)
   * - Row reads, four words to a row
     - 2 / 4 = 0.5 rows (0.75 with six lanes)
   * - Row reads available, four banks
     - 4
   * - Bank reads in use
     - 0.5 / 4 = 12.5%, and 50% even if no row were reused

Operand B comes from the broadcast, and write-back and DMA loads are writes.
Reads that feed no MAC would break the rule that every cell serves the
function, so the full-load run reads the banks only as its own operand streams
need. The testbench prints ``FIGURE bank_read_pct`` for the same window, and
the shortfall is a listed deviation in the README, recorded there with its run.
The IR analysis still charges every SRAM at one access per cycle.

Scan and test modes
-------------------

Scan uses mux-D flops (``SDFH*``). Every chain holds flops of one clock, so no
lockup latches are needed, and every chain in the cluster has 250 to 275 flops
(under 300 and within 10% of each other). The chain counts ``SCAN_CHAINS`` and
``UNIT_SCAN_CHAINS`` follow from the first synthesis. Scan ports are declared
in the RTL and tied off until stitching, and ``scan_en`` gets a buffer tree.
The spare flops (*Spare cells*) are plain ``DFFHQN`` with their clock tied off
and are in no chain: a fix that takes one into the function also stitches it.

In ``shift`` and ``capture`` the ``pclk`` domain is clocked from ``clk``
through ``clock_mux``, selected by ``test_mode``. Its flops join the core
chains, because on their own they are too few for a chain of 250.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``, ``capture``
     - Domain
   * - ``clk``
     - 0.938 ns (1.066 GHz, one eighth of the LPDDR5-8533 rate)
     - 10 ns (scan shift at 100 MHz)
     - core, AXI, command port, events, all units
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - replaced by ``clk``
     - APB

``shift`` has ``scan_en`` = 1 and ``test_mode`` = 1, and ``capture`` has
``scan_en`` = 0 and ``test_mode`` = 1. Setup is closed at SS (0.63 V, 100 C)
and hold at FF and SS, with 5% OCV and an uncertainty of 28 ps for setup and
8 ps for hold in every mode. Signals pass between ``clk`` and ``pclk`` only
through the APB crossing and the ``CORE_STATE`` synchronizer.

Timing budgets
--------------

Unit boundary
~~~~~~~~~~~~~

The unit's constraints give each port 60% of the period outside the unit, and
a path between a pin and a register inside has the remaining 40% less the
setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Part
     - Time
   * - period
     - 938 ps
   * - outside the unit, 60%
     - 562.8 ps
   * - inside the unit, 40%
     - 375.2 ps
   * - inside, less 28 ps uncertainty
     - 347.2 ps

Both sides register within about 10 um of the pin, so either side needs only a
clock-to-output or a setup time and a short wire, and the outside part also
covers the up to 100 ps of skew between the spine's tree and a unit's tree.
Minimum input delays are 0, so each level closes its own hold. Flat timing of
the routed cluster checks the split.

Skew
~~~~

Skew is held to 80 ps among the registers of one unit and to 100 ps across the
cluster. A root gate sits ahead of its whole tree, so it adds the same delay to
every sink of its branch and costs insertion delay, not skew. The top's tree
drives each unit's ``clk`` pin early by the unit's own insertion delay, taken
from the unit's timing model, so that the unit's registers and the spine's
registers meet within 100 ps.

SRAM hold
~~~~~~~~~

Every SRAM input has a hold time of 50 ps in its typical-only view. Where the
clock is not skewed in the SRAM's favour this takes about five buffers an
input, which we count in the outline below.

The budgets of the cluster's own ports are in the integration notes.

Floorplan
---------

Unit outline
~~~~~~~~~~~~

The unit is a 1.4:1 rectangle at 52% utilization, counting standard cells and
macros over the core area. It stands upright with its long edge on the spine.
Before synthesis we planned with 27,000 cells at an average of 0.17 um² and six
scratchpads, which gave a core of about 112.5 x 157.5 um. The outline was
frozen from the synthesized area of the frozen RTL, with four lanes, as below.
The floorplan stage computes it the same way and logs each term. The figures
are those of the release build, run ``release_1``, from its synthesis report
and its floorplan log.

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Area
   * - standard cells, synthesized
     - 27,700 cells, 0.169 um² on average
     - 4,678.8 um²
   * - growth from the scan swap
     - every ``DFFHQN`` becomes the ``SDFH`` of its drive
     - 669.6 um²
   * - hold buffers
     - 608 SRAM inputs x 5 ``BUFx2`` (0.0729 um²)
     - 221.6 um²
   * - repair and clock tree
     - 10% of the three above (5,570.0 um²)
     - 557.0 um²
   * - macros
     - 4 banks of 16.72 x 42 um and 4 scratchpads of 8.36 x 28 um
     - 3,745.3 um²
   * - placed area
     - sum
     - 9,872.3 um²
   * - core at 52%
     - 9,872.3 um² / 0.52
     - 18,985.2 um², 116.45 x 163.03 um at 1.4:1
   * - frozen core
     - snapped up to 2,157 sites of 54 nm and 604 rows of 270 nm
     - 116.478 x 163.080 um, 18,995.2 um²
   * - frozen die
     - core and a 0.54 um margin on each side
     - 117.558 x 164.160 um, 19,298.3 um²

A bank has 74 inputs (address, enable, write enable and 64 data bits) and a
scratchpad 78 with its write mask tied, so the unit has 608 SRAM inputs. The
first synthesis counted 27,968 cells and the frozen RTL 27,700. The locked
outline goal of the unit is a die of at most 19,400 um², which the frozen die
meets by 0.5%. Routed, the unit holds 35,955 cells, and cells and macros take
9,883.1 um² against the 9,872.3 um² planned (run ``release_1``).

Inside the unit, the four banks form a 2 x 2 block in the middle with their pin
edges facing out. Half of the lanes sit on each side of the block, each
scratchpad beside its lane. No lane is more than about 70 um of wire from
any bank. A 10 um band along the spine edge holds the boundary registers, and
every SRAM pin edge keeps a band for its hold buffers.

``u_unit0`` (NW) is placed with the spine to its east (``N``). ``u_unit1`` (SW)
is mirrored in x (``FS``), ``u_unit2`` (NE) in y (``FN``) and ``u_unit3`` (SE)
in both (``S``), so all four face the spine with their pins.

Unit pins
~~~~~~~~~

Every unit pin is on the spine edge. That edge is vertical, so the pins are on
the horizontal layer M4 (M5 has the same 48 nm pitch for the horizontal
edges, which carry no pins). M6 carries the unit's supply straps.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
   * - ``op_`` (92 data, valid, ready)
     - 94
   * - ``kb_`` (256 data, valid, ready)
     - 258
   * - ``dma_wr_`` (8 address, 256 data, valid, ready)
     - 266
   * - ``dma_rd_`` (8 address, valid, ready, 256 data, data valid)
     - 267
   * - ``unit_`` status
     - 3
   * - ``bist_``
     - 3
   * - ``clk``, ``rst_n``
     - 2
   * - ``scan_en``, ``test_mode``
     - 2
   * - ``scan_in``, ``scan_out``
     - 2 x ``UNIT_SCAN_CHAINS``
   * - total
     - 895 + 2 x ``UNIT_SCAN_CHAINS``, 965 with 35 chains

The spine edge of 164.16 um has 3,420 M4 tracks. We place pins on every second
track (96 nm) to leave the others for escape wiring, which gives 1,710 slots.
The 965 pins fill 56% of them.

Cluster outline
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Direction
     - Arithmetic
     - Frozen size
   * - east to west, core
     - 2 unit dies x 117.558 um + 72.036 um spine
     - 307.152 um
   * - north to south, core
     - 2 unit dies x 164.16 um + 11.88 um channel
     - 340.200 um
   * - die
     - core and a 2.7 um margin on each side
     - 312.552 x 345.600 um, 108,018 um²

The locked outline goal of the cluster is a die of at most 108,600 um², which
the frozen die meets by 0.5%. The channel between the north and south units is
drawn 11.88 um wide (44 rows), inside the limit of 12 um. Its west half
carries the command port, APB, ``pclk`` and ``presetn`` between the west edge
and the channel mouth. From north to south the spine holds the AXI master and
DMA engine beside the AXI pins on the north edge, kernel buffer A, the command
front end and the APB crossing at the channel mouth, kernel buffer B, then
BIST, the event logic and the reset synchronizers. ``clk`` and ``rst_n`` enter on the
north edge at the spine's centre line, and the scan, test and event pins on
the south edge.
The register copies beside each unit take a 10 um band on each side of the
spine.

The spine was planned 60 um wide. Its area was then 60 x 325 um, 19,500 um². The two kernel buffers
(33.25 x 84 um each) take 5,590 um², and the top's 14,000 cells at the same
average with 2,700 hold buffers take about 2,580 um², so the spine is about 42%
full (estimate). With the store select beside the AXI master, about 1,300 wires cross the
middle of the spine (load data to the south units, store data from them, and
each kernel buffer's beats to the units on the far side). The vertical layers M3, M5 and M7 give about
3,850 tracks across 60 um, of which these wires use about a third. The kernel
buffers block M1 to M4 over their footprint, so these wires pass them on M5 and
M7.

The spine had to grow from 60 to 72 um. Global routing overflowed in the
13.4 um strips between each kernel buffer's pin edge and the unit that faces
it, where 1,841 nets met 1,932 tracks (runs ``cluster_route_1`` to
``cluster_route_3``). At 72 um the strips are 19.4 um wide.

Spare cells
~~~~~~~~~~~

Both levels carry groups of spare cells, so that a late logic fix can be made
in metal alone: the cells and fill keep their places and only wires change
(sign-off's ``[frozen]`` kind ``base_layers``). Release 1.2 had no spares, and
its fix (ECO 1) had to add 24 cells in every layer.

A group holds 15 cells, side by side in one row:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Inputs tied to
   * - ``INVx2``
     - 2
     - tie-low
   * - ``NAND2x1``
     - 2
     - tie-high
   * - ``NOR2x1``
     - 2
     - tie-low
   * - ``AOI21x1``, ``AOI22x1``
     - 1 each
     - tie-high
   * - ``OAI21x1``, ``OAI22x1``
     - 1 each
     - tie-low
   * - ``BUFx2``
     - 1
     - tie-low
   * - ``DFFHQNx1`` (no scan)
     - 2
     - tie-low, ``D`` and ``CLK``
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - the group's own constants

The gates are of the regular threshold voltage that most of the logic uses,
at drives that the barred-cell list leaves open, and every output stays open.
Each group has its own tie cells, so every spare input lies within a few um of
both constants and can be moved to either, or to the logic, by wiring alone.
Gates, tie cells and tie nets are ``dont_touch``, so that repair never sizes,
buffers or removes them. The flops are left free, since the tree builder stops
at a ``dont_touch`` flop; with their clock tied off they are in no clock tree
and no scan chain. Cells are named ``spare_NN_REGION_*``.

About 1% of each level's cells are spares: 24 groups (360 cells) in the unit
and 22 (330) in the cluster's own logic, against the 35,955 and 33,099 cells of
the routed levels of release 1.1. They are placed after global placement
(``flow/spares.tcl``), where a late fix is most likely, found from the names
that synthesis keeps for registers and clock gates:

.. list-table::
   :header-rows: 1

   * - Level
     - Regions (name prefixes)
   * - unit
     - sequencer (``u_sequencer``, ``u_operation_queue``), clock control
       (``u_clock_control`` and the receive gates), DMA port
       (``u_dma_port``), each lane (``g_lane[N]``)
   * - cluster
     - APB and core registers (``u_apb_registers``, ``u_core_registers``,
       ``u_apb_bridge``), command front end (``u_frontend``), AXI read and
       write masters (``u_dma.u_read``, ``u_dma.u_write``), DMA engine (the
       rest of ``u_dma``), events (``u_events``), broadcast engine
       (``u_broadcast``)

The rule that spreads them: every region gets one group, and the other groups
go to the regions in proportion to their cell counts, by largest remainder, so
that a large block of logic has spares in more places. A region's cells are
sorted along the longer side of their bounding box and cut into slices of
equal count, one a group, and the group stands at the cell of its slice that
lies nearest the slice's centre of gravity, so that it sits among the logic
and not in a gap between two parts of it. The legalizer then moves it by a few
sites. Outlines, floorplans, macro places, pins and the power grid are those of
release 1.1. The pictures show each level's spares in red
(``make images``):

.. image:: images/vector_unit_spares.png
   :width: 260
   :alt: The unit's 24 spare groups in red among its cells

.. image:: images/vector_cluster_spares.png
   :width: 320
   :alt: The cluster's 22 spare groups in red among its own cells

The own checks count the function's flops and cells: the clock-gating share,
the SLVT share, the scan check and the clock skew check leave spares out by
name and print how many. The scan check fails on any flop without scan that
is not a spare, and the skew check on any flop without a clock that is not a
spare.

ECO 2 on the spares
~~~~~~~~~~~~~~~~~~~

Release 2.0's layouts are the base layers of the block. ECO 2 changes the top
in metal alone (``eco/eco2``): ``STATUS[12]``, ``ID`` 0x5643_4C03 and the
core reset multiplexer's consensus input. The patches of RTL, model and bench
apply to a copy of the sources, and the patched RTL is synthesized only for
the equivalence proof. The layout starts from release 2.0's filled cluster
(``13_fill.odb``):

- ``flow/eco_spares.tcl`` reads the written list ``eco/eco2/spares.txt``.
  Each gate line maps one function onto the free spare gate of its type that
  lies nearest the middle of the pins it joins (or the instance that ``at=``
  names), moves its inputs from the group's tie nets to the listed nets and
  gives its output a new net. Each pin line moves one input of a released
  cell to such a net. Nothing is added, removed, moved or resized, and no
  released gate loses its loads.
- The changed nets, and only they, lose their wires and are routed globally.
  ``flow/eco_hold.tcl`` then times hold through each changed net at FF in
  ``func``, ``shift`` and ``capture`` on placement estimates and stops below
  10 ps, before ``flow/eco_route.tcl`` makes the detailed routes.
- Fill, views, the final report and the GDS follow as for any level.

.. list-table::
   :header-rows: 1

   * - Function
     - Spare type
     - Group
   * - ``rst & test_mode`` = NOR2(``!rst``, ``!test_mode``) from the existing
       inverted ``rst`` and inverted ``test_mode``, to the OA222's C1
     - NOR2
     - ``spare_05_axi_read``
   * - ``irq_status[1] | new_errors[0]`` from the flops' ``QN``
     - NAND2
     - ``spare_19_events``
   * - ``new_errors[1] | new_errors[2]``
     - NAND2
     - ``spare_03_frontend``
   * - ``!(held & index == 0)``
     - OAI21
     - ``spare_02_frontend``
   * - ``access & index == 0 & held`` with the inverted access
     - NOR2
     - ``spare_00_registers``
   * - OR with the AO32 of ``response_data[12]``
     - NOR2 and INV
     - ``spare_00_registers``
   * - ``prdata[0]`` OR the decoded ``ID`` select of ``prdata[1]``, behind the
       hold cells
     - AOI21 (one input on the tie-high net) and INV
     - ``spare_00_registers``

The list changes 27 nets before any wire is removed: 12 signal nets of the
release, 6 tie nets and 9 new outputs. The NOR2 takes the inverted ``rst``
that already drives ``rst``'s buffer, since a spare inverter would put one
more gate on ``rst``'s path to the reset registers in ``shift`` and
``capture``. Two further choices keep the router off the release's critical
wires. The inverted access comes from ahead of its buffer,
because the buffer's 24-pin net, routed anew, ran beside the ``cmd_valid``
input path and took 2.9 ps from the worst setup path by coupling. The read
term's NOR2 sits beside ``response_data[12]``, so that one new wire crosses the
register row. The ECO's configuration keeps ``base_layers``, ``placement``,
``clock_tree``, ``ports``, ``pins``, ``pin_order`` and ``outline`` of release
2.0, and its goals are 0 cells added, removed, moved and resized and at most
34 nets rerouted (the 27 and a quarter for neighbours that the router re-wires).
The picture shows the nine spare gates that the ECO uses in blue among the
other spare cells in red:

.. image:: images/vector_cluster_eco2_spares.png
   :width: 320
   :alt: The spare gates of ECO 2 in blue among the cluster's spare cells in red

ECO 3 on the spares
~~~~~~~~~~~~~~~~~~~

ECO 3 changes the top of release 2.1 (ECO 2's layout) in metal alone by the
same stages, with the list ``eco/eco3/spares.txt`` (``eco/eco3``). Its
patches apply after ECO 2's. The burst length FIFO of the AXI write master is
pushed with ``send`` and takes ``staged_length``, and ``drained`` is qualified
by the command queue's count in the same cycle.

The cluster's netlist has ``send`` only inside the AW registers' enable,
where an AO32 gives ``rst_n & !send``. Every gate that took
``address_accepted`` also takes ``rst_n``, so the AO32's output replaces the
inverted ``address_accepted`` and that register's own inverter then gives
``send``. ``staged_length``'s inverted outputs replace ``accepted_length``'s.
Both registers keep only their scan-chain loads.

.. list-table::
   :header-rows: 1

   * - Function
     - Spare type
     - Group
   * - ``send`` for the count's adder, from the inverted ``awready``,
       ``awvalid`` and the inverted ``staged_valid``
     - AOI21
     - ``spare_08_axi_write``
   * - ``words[0] | words[1]`` and ``words[2] | words[3]`` of the queue, from
       the flops' ``QN``
     - NAND2 (two)
     - ``spare_03_frontend``, ``spare_04_frontend``
   * - ``head_words != 0``
     - OAI21 (A1 and A2 joined)
     - ``spare_03_frontend``
   * - queue empty, and ``drained_state`` with no held word
     - NOR2 (two)
     - ``spare_04_frontend``, ``spare_03_frontend``
   * - ``!drained``, to the OR2 that feeds ``STATUS[7]`` and the BIST start
     - OAI22 (pairs joined)
     - ``spare_03_frontend``

The count's adder has its own AOI21 because through the AO32 and the
register's inverter, which drives seven loads, the ``awready`` input path to
the count missed setup at SS. The list changes 33 nets before any wire is
removed: 21 signal nets of the release, 5 tie nets and 7 new outputs. The
ECO's configuration keeps ``base_layers``, ``placement``, ``clock_tree``,
``ports``, ``pins``, ``pin_order`` and ``outline`` of release 2.1, and its
goals are 0 cells added, removed, moved and resized and at most 41 nets
rerouted. The picture shows the seven spare gates that the ECO uses in blue:

.. image:: images/vector_cluster_eco3_spares.png
   :width: 320
   :alt: The spare gates of ECO 3 in blue among the cluster's spare cells in red

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

Units route on M1 to M6 and the top on M1 to M7. The unit's grid is M1 and M2
rails with M5 and M6 straps, and its M6 straps are its supply pins. The top
adds M7 straps over everything and a mesh on M8 and M9. VDD and VSS bumps each
lie on a 50 um grid, offset from each other by 25 um in x and in y, which puts
36 VDD and 42 VSS bumps over the frozen die. Each bump is a supply source for
sign-off and feeds the grid over its footprint on M9. The grid as built and
the measured drop are in *Pipit-VCL power and IR report*.

The static IR limit is 3% per rail at 1.25 times full-load power. The drops of
the two levels add, so the limit is split between them.

.. list-table::
   :header-rows: 1

   * - Level
     - Drop at full load
   * - unit
     - 0.5%
   * - top
     - 1.9%
   * - sum
     - 2.4% = 3% / 1.25

The split may be moved after the first IR run, but the sum stays 2.4%. Our own
map checks the whole drop at 1.25 times full load.

The SRAM powers for IR are estimates, taken at one access per cycle.

.. list-table::
   :header-rows: 1

   * - Macro
     - Power each (estimate)
     - Count
     - Total (estimate)
   * - bank, 256 x 64
     - 4 mW
     - 16
     - 64 mW
   * - scratchpad, 64 x 64 two-port
     - 3 mW
     - 16
     - 48 mW
   * - kernel buffer, 256 x 256
     - 9 mW
     - 2
     - 18 mW
   * - cluster
     -
     - 34
     - 130 mW, 162.5 mW at 1.25 times

A unit's SRAMs draw 28 mW (estimate). Over the cluster's 0.108 mm² the SRAMs
alone give 1.20 W/mm² (estimate), which is why the bumps feed the grid over
their whole footprint and the M8 and M9 straps are wide. The plan's six lanes
would have given 42 SRAMs and 154 mW.

Sizing
------

``LANES`` moves the size most. The first synthesis of the unit at 4, 6 and 8
lanes (ASAP7 slow corner, 938 ps, registers kept, scan not yet inserted) gave
the counts below, without taps and macros. The cluster figure adds four units
to the top's own 19,981 synthesized cells. The runs are ``make synth-vector_unit``
and ``make sizing``, recorded in *Pipit-VCL run records*.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - SRAMs in a unit
     - SRAMs in the cluster
     - INT8 MACs a cycle
     - Unit cells (flops)
     - Cluster cells
   * - 4
     - 8
     - 34
     - 32
     - 27,968 (9,185)
     - 131,853
   * - 6
     - 10
     - 42
     - 48
     - 35,890 (10,689)
     - 163,541
   * - 8
     - 12
     - 50
     - 64
     - 43,981 (12,193)
     - 195,905

We set ``LANES`` to 4, whose count is nearest the unit estimate of 27,000
cells. Six lanes came in 33% over it. About half of a unit's flops sit in its
input queues (kernel FIFO, operation queue and DMA queues of 8 entries each,
sized for the room-for-6 promise at the registered boundary), which do not
scale with the lane count, so the unit is larger than the estimate at every
point of the range. With 4 lanes the cluster has 34 SRAMs and sustains
8 x 4 = 32 INT8 MACs a cycle. The planned 42 SRAMs and 48 MACs a cycle belong
to six lanes, and the locked throughput bar of 48 follows that plan, so it is
listed as open in the sign-off pending list.

How the targets are checked
---------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Check
   * - 0.938 ns at SS with OCV, hold at FF and SS
     - ``signoff`` slack at each level, and our own flat timing of the whole cluster
   * - skew 80 ps in a unit, 100 ps across the cluster
     - our own script on the routed clock, flat
   * - static IR at most 3% at 1.25 times full load
     - ``signoff`` ir at each level with the SRAM powers above, and our own map at 1.25 times
   * - idle at most 15% and partial load at most 40% of full-load standard-cell power
     - our own script over ``test=full_load``, ``test=idle`` and ``test=partial_load`` on the routed netlists
   * - at least 92% of flops behind clock gates
     - our own count on the final netlists
   * - no SRAM enabled in idle
     - our own check of the idle activity
   * - SLVT on at most 28% of cells
     - our own count on each final netlist and in total
   * - 8 x ``LANES`` INT8 MACs a cycle (32 with four lanes)
     - ``FIGURE int8_macs_per_cycle`` from ``test=full_load``
   * - chains under 300 flops, within 10%
     - our own scan shift simulation through every chain
   * - no unknown control output after reset
     - our own four-state reset simulation

The findings of the design review and the tests that cover them are listed in
*Pipit-VCL design review*.
