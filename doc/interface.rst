Pipit-VCL interface
===================

This note defines everything that can be seen at the ports and registers of
``vector_cluster`` and of its hardened partition ``vector_unit``. It is the
reference for the testbench and the reference model. Where two requests can
meet on one address or resource, the outcome is given, or the order is stated
to be free.

All times are in cycles of ``clk`` unless ``pclk`` is named. ``LANES`` is 4, so each unit has 4 lanes and 8 SRAMs, and the cluster 34 SRAMs.

Cluster ports
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 0.938 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     - 
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1, 1
     - ``clk``
     - command handshake
   * - ``cmd_data``
     - in
     - 64
     - ``clk``
     - command word
   * - ``evt_done``, ``evt_error``, ``evt_irq``
     - out
     - 1 each
     - ``clk``
     - events
   * - ``m_axi_aw*``
     - 
     - 
     - ``clk``
     - ``awid[3:0]``, ``awaddr[39:0]``, ``awlen[7:0]``, ``awvalid`` out; ``awready`` in
   * - ``m_axi_w*``
     - 
     - 
     - ``clk``
     - ``wdata[255:0]``, ``wlast``, ``wvalid`` out; ``wready`` in
   * - ``m_axi_b*``
     - 
     - 
     - ``clk``
     - ``bid[3:0]``, ``bresp[1:0]``, ``bvalid`` in; ``bready`` out
   * - ``m_axi_ar*``
     - 
     - 
     - ``clk``
     - ``arid[3:0]``, ``araddr[39:0]``, ``arlen[7:0]``, ``arvalid`` out; ``arready`` in
   * - ``m_axi_r*``
     - 
     - 
     - ``clk``
     - ``rid[3:0]``, ``rdata[255:0]``, ``rresp[1:0]``, ``rlast``, ``rvalid`` in; ``rready`` out
   * - ``apb_*``
     - 
     - 
     - ``pclk``
     - ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``, ``pwdata[31:0]`` in; ``prdata[31:0]``, ``pready``, ``pslverr`` out
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - 
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS``
     - 
     - scan chains, tied off in the RTL until stitching

``test_mode`` and ``scan_en`` are 0 in functional operation.

``clk`` runs at 1.066 GHz (0.938 ns) or slower. ``pclk`` may run at up to
100 MHz, at any ratio and phase to ``clk``, and may stop between APB
transfers.

AXI4 master
~~~~~~~~~~~

The AXI4 signals that are left out take their default values: every burst is
INCR, every beat is 32 bytes (``AxSIZE`` = 5) and every write strobe is set.
``awaddr`` and ``araddr`` are always 32-byte aligned. A burst holds 1 to 16
beats and never crosses a 4 KB boundary. ``AxID[1:0]`` is the unit number of a
DMA job, or the kernel buffer number of a kernel load. ``AxID[3:2]`` is the
job number modulo 4, counted over all jobs of the DMA engine. The first job
after a core reset is job 0. All bursts of a
job carry one ID, and only one job runs at a time, so the cluster expects read
data and write responses in issue order. Up to four read bursts and four write
bursts may be outstanding. Write data of a burst never precedes its address:
the first ``wvalid`` of a burst rises in the cycle after its ``awvalid`` at
the earliest. It never waits for ``awready``, so a router may hold ``awready``
until it sees ``wvalid``, and may take write data before the address.

A response with ``rresp`` or ``bresp`` other than OKAY does not stop the job.
Read data that arrives with an error is stored as it arrives. The job then
completes with an error (see Errors).

Each job's beats use consecutive addresses from the command's address. A job
must not pass address 2^40.

Command port
~~~~~~~~~~~~

A command word is transferred in each cycle in which ``cmd_valid`` and
``cmd_ready`` are both high. ``cmd_ready`` depends only on the state of the
cluster, never on ``cmd_valid`` in the same cycle. The command queue holds 8
words. Commands are decoded at the head of the queue in order, and a command of
two words is decoded once both words are in the queue.

Events
~~~~~~

.. list-table::
   :header-rows: 1

   * - Output
     - Behaviour
   * - ``evt_done``
     - high for one cycle when a ``SYNC`` command completes
   * - ``evt_error``
     - high for one cycle for each error recorded (see Errors)
   * - ``evt_irq``
     - high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero

``evt_done`` and ``evt_error`` may be high in the same cycle. Consecutive
events give separate one-cycle pulses with at least one low cycle between them.

Local memory and data layout
----------------------------

Each unit has 1024 rows of 64 bits (8 KB) in four banks of 256 rows. A unit
row address ``R[9:0]`` selects bank ``R[1:0]`` and bank row ``R[9:2]``. A row
holds four 16-bit words. Word ``j`` of a row is bits ``16j+15:16j``. A unit
word address is ``{R, j}``. An INT8 word holds two signed subwords, the low
one in bits 7:0 and the high one in bits 15:8.

A DMA beat of 256 bits is four consecutive rows: beat row ``k`` is unit rows
``4k`` to ``4k+3``, with row ``4k+b`` in beat bits ``64b+63:64b``. A DMA job
of ``n`` beats from AXI address ``X`` to beat row ``k`` therefore copies the
bytes ``X`` to ``X+32n-1`` in order into unit rows ``4k`` onwards, little
endian. A beat row that passes 255 wraps to 0.

Each kernel buffer has 256 rows of 256 bits. A kernel load copies beats into
consecutive buffer rows. Kernel buffer rows wrap from 255 to 0, in ``KB_LOAD``
and in ``KB_BCAST``. A broadcast beat is one buffer row, read as 16 words
of 16 bits, word ``j`` in bits ``16j+15:16j``, taken by the units in order
from word 0.

Each lane has a scratchpad of 64 rows of 64 bits. It is written only by
``SPLOAD`` and by the lane's own partial sums, and it cannot be read from
outside.

Commands
--------

The opcode is in bits 63:60 of the first word. Reserved bits must be 0. A
command with an unknown opcode or a reserved bit set is discarded and records
error code 1. A word with an unknown opcode is discarded alone, as a one-word
command.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Words
     - Fields of the first word
   * - 1
     - ``UNIT_OP``
     - 2
     - ``[59:56]`` unit mask, ``[55:0]`` operation bits 55:0
   * - 2
     - ``DMA_LOAD``
     - 1
     - ``[59:58]`` unit, ``[57:50]`` beat row, ``[49:42]`` beats - 1, ``[34:0]`` AXI address bits 39:5
   * - 3
     - ``DMA_STORE``
     - 1
     - as ``DMA_LOAD``
   * - 4
     - ``KB_LOAD``
     - 1
     - ``[59]`` buffer, ``[57:50]`` first buffer row, ``[49:42]`` rows - 1, ``[34:0]`` AXI address bits 39:5
   * - 5
     - ``KB_BCAST``
     - 1
     - ``[59]`` buffer, ``[55:52]`` unit mask, ``[51:44]`` first row, ``[43:36]`` rows - 1, ``[35:28]`` repeats - 1
   * - 6
     - ``SYNC``
     - 1
     - ``[15:0]`` tag

The second word of ``UNIT_OP`` holds operation bits 91:56 in ``[35:0]``.
Bits 41:35 of ``DMA_LOAD``, ``DMA_STORE`` and ``KB_LOAD``, bit 58 of
``KB_LOAD``, bits 58:56 and 27:0 of ``KB_BCAST``, bits 59:16 of ``SYNC`` and
bits 63:36 of the second word of ``UNIT_OP`` are reserved. A ``UNIT_OP`` or
``KB_BCAST`` with a unit mask of 0 is legal and does nothing.

Engines and ordering
~~~~~~~~~~~~~~~~~~~~

The front end takes commands from the head of the queue strictly in order. A
command leaves the queue when its engine accepts it. A command that cannot be
accepted yet blocks every later command. There are three engines:

- the units, each with its own operation queue, which run ``UNIT_OP``;
- the DMA engine, which runs ``DMA_LOAD``, ``DMA_STORE`` and ``KB_LOAD`` one at a time;
- the broadcast engine, which runs ``KB_BCAST`` one at a time.

Commands that touch one resource take effect in queue order:

.. list-table::
   :header-rows: 1

   * - Head command
     - Waits until
   * - ``UNIT_OP`` to unit ``u``
     - no DMA job for unit ``u`` is running
   * - ``DMA_LOAD``, ``DMA_STORE`` to unit ``u``
     - the DMA engine is free, and unit ``u`` has no operation queued or running (write-back included)
   * - ``KB_LOAD`` to buffer ``x``
     - the DMA engine is free, and no broadcast from buffer ``x`` is running
   * - ``KB_BCAST`` from buffer ``x``
     - the broadcast engine is free, and no kernel load into buffer ``x`` is running
   * - ``SYNC``
     - every earlier command has completed

Within a unit, operations run one at a time in queue order. An operation
starts after the previous one has written its last row to the banks, so an
operation always reads the results of earlier ones. A DMA load completes when
its last beat is written to the banks, a store when its last write response
has arrived, and a kernel load when its last read beat is written to the
buffer. A ``KB_BCAST`` completes when its last beat has been sent. A
``UNIT_OP`` completes when the last of its units has written its last row.

Operations on different units, a kernel load into one buffer and a broadcast
from the other, and a DMA job with operations of other units overlap in time.
Their relative order is free, because they touch no common resource.

Kernel broadcast
~~~~~~~~~~~~~~~~

A ``KB_BCAST`` sends rows ``first`` to ``first + rows - 1`` of its buffer,
``repeats`` times over, to the units in its mask. Each beat is sent exactly
once to every unit in the mask and to no other unit. The next beat is sent
only when every unit in the mask can take it, so a unit that stalls holds the
broadcast. A unit stores every beat it receives in its kernel FIFO. Operations
that use broadcast words take them from the FIFO in order and stall while it
is empty. Words left in the FIFO after an operation are used by the next
operation of that unit. A unit that is not in the mask is not affected.

A unit takes at most 3 beats ahead of its operations, and fewer while its FIFO
holds words. The operations that use a broadcast's words must therefore be
queued, for every unit of its mask, before any command that waits for that
broadcast or for those operations (``SYNC``, ``KB_BCAST``, a ``KB_LOAD`` into
its buffer, a DMA job to one of those units). Otherwise the broadcast cannot
end and the cluster stops until ``rst_n``.

Unit operations
---------------

An operation is 92 bits, the same for every unit in the mask. Each unit runs
it on its own memory.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - ``kind``
     - 0 ``DOT8``, 1 ``DOT16``, 2 ``FFT``, 3 ``SPLOAD``; others illegal
   * - 3
     - ``swap``
     - ``DOT8``: each A word is used twice, the second time with the subwords swapped
   * - 9:4
     - ``shift``
     - right shift of the result
   * - 15:10
     - ``sp_row``
     - scratchpad row: partial sums (``DOT8``, ``DOT16``), first twiddle (``FFT``), first target (``SPLOAD``)
   * - 25:16
     - ``a_base``
     - first source row of lane 0
   * - 35:26
     - ``a_lane``
     - source row step between lanes
   * - 45:36
     - ``a_step``
     - source row step between outputs (``DOT``), steps (``FFT``) or rows (``SPLOAD``)
   * - 55:46
     - ``length``
     - ``DOT``: A words per output, 1 to 1023
   * - 63:56
     - ``count``
     - outputs per lane (``DOT``, a multiple of 4), steps per group (``FFT``), rows (``SPLOAD``); 1 to 255
   * - 73:64
     - ``o_base``
     - ``DOT``: first result row of lane 0; ``FFT``: row offset of B from A
   * - 83:74
     - ``o_lane``
     - ``DOT``: result row step between lanes; ``FFT``: row step between groups
   * - 91:84
     - ``groups``
     - ``FFT``: groups, 1 to 255

An operation with an illegal ``kind``, ``count`` of 0, a ``DOT`` ``count``
that is not a multiple of 4, a ``length`` of 0 in a ``DOT``, a ``groups`` of 0
in an ``FFT``, or ``swap`` set in anything but ``DOT8`` is discarded by the
unit and records error code 4. A unit discards an illegal operation when it
reaches the head of its queue, after its earlier operations have completed.
Row arithmetic is modulo 1024 and scratchpad
row arithmetic modulo 64.

Signed values are two's complement. ``rnd(x, s)`` is ``x`` for ``s = 0`` and
``floor((x + 2^(s-1)) / 2^s)`` otherwise, which rounds half up.
``sat8`` and ``sat16`` clamp to the signed 8-bit and 16-bit ranges. Every sum
below is exact: no intermediate result wraps or saturates.

DOT8
~~~~

For each lane ``l`` and output ``o`` (``0 <= o < count``), the source words
are word addresses ``4 * (a_base + l * a_lane + o * a_step) + i`` for
``0 <= i < length``. Word ``i`` has subwords ``a1`` (high) and ``a0`` (low).
All lanes of a unit use the same broadcast words at the same step. For one
output they take ``length * (1 + swap)`` words from the kernel FIFO, in order:
for word ``i``, ``b`` first and, with ``swap``, ``c`` next. Subwords are
``b1``, ``b0``, ``c1``, ``c0``. Then

- ``hi = sum(a1 * b1) + sum(a0 * c1)``
- ``lo = sum(a0 * b0) + sum(a1 * c0)``

where the ``c`` terms are present only with ``swap``. The result word is
``{sat8(rnd(hi, shift)), sat8(rnd(lo, shift))}``. It is word ``o mod 4`` of
row ``o_base + l * o_lane + o / 4``. Result rows that overlap the
operation's source rows, or each other, give undefined results. Each output
therefore needs
``length * (1 + swap)`` broadcast words, and the operation
``count * length * (1 + swap)``.

With ``swap``, ``lo`` accumulates one kernel over two input channels and
``hi`` another kernel over the same two channels, so one A word serves two
channels of two kernels in two cycles.

DOT16
~~~~~

As ``DOT8``, with each word a signed 16-bit value ``a``, one broadcast word
``b`` per source word, ``acc = sum(a * b)`` and the result
``sat16(rnd(acc, shift))``.

FFT
~~~

A radix-2 butterfly stage on complex Q15 samples. A row holds one complex
sample of two channels: channel 0 is words 0 (real) and 1 (imaginary), and
channel 1 words 2 and 3. For lane ``l``, group ``g`` and step ``i``, row
``A = a_base + l * a_lane + g * o_lane + i * a_step`` and row
``B = A + o_base``. The twiddle ``(wr, wi)`` is words 0 and 1 of scratchpad
row ``sp_row + i`` of the lane. For each channel, with ``a = (ar, ai)`` from
row A and ``b = (br, bi)`` from row B:

- ``Xr = sat16(rnd(ar * 2^15 + wr * br - wi * bi, shift))``
- ``Xi = sat16(rnd(ai * 2^15 + wr * bi + wi * br, shift))``
- ``Yr = sat16(rnd(ar * 2^15 - wr * br + wi * bi, shift))``
- ``Yi = sat16(rnd(ai * 2^15 - wr * bi - wi * br, shift))``

X is written to row A and Y to row B. ``shift`` is 15 for an unscaled stage
and 16 for a stage scaled by one half. Rows A and B of different lanes,
groups or steps must not overlap. If they do, the result is undefined, and
so is the result of an ``o_base`` of 0.

SPLOAD
~~~~~~

For each lane ``l`` and row ``i`` (``0 <= i < count``), scratchpad row
``sp_row + i`` of lane ``l`` gets unit row ``a_base + l * a_lane + i * a_step``.
With ``count`` over 64, two rows land on one scratchpad row and the later one
wins.

Errors
------

.. list-table::
   :header-rows: 1

   * - Code
     - Cause
   * - 1
     - unknown opcode or reserved bit set
   * - 2
     - a DMA or kernel load received a read response other than OKAY
   * - 3
     - a DMA store received a write response other than OKAY
   * - 4
     - a unit discarded an illegal operation

Each error sets ``IRQ_STATUS.error``, increments ``ERROR.count`` and gives one
``evt_error`` pulse. A job with errors in several responses records one error,
when it completes. ``ERROR.code`` holds the code of the first error since it
was last cleared.

With code 4, ``ERROR.unit`` holds the number of the unit whose discarded
operation set the code. When several units discard an operation in the cycle
that records the code, it holds the lowest of their numbers. With any other
code, and while no code is held, it reads 0. It is recorded and cleared
together with ``ERROR.code``, so a clearing write that meets a new error
leaves the new code, its unit and a count of the errors recorded in that
cycle. ``ID`` 0x5643_4C01 marks a cluster
without the unit field (release 1.1 and earlier).

From release 2.1, ``STATUS[12]`` shows a held error, so that software that
polls ``STATUS`` until ``drained`` reads 1 learns of an error in the same
access. A ``STATUS`` read that shows ``drained`` = 1 also shows every error
of the commands before it. A decode error of the last queued command reaches
``IRQ_STATUS.error`` one cycle after ``drained`` rises, so bit 12 reads 1
while ``IRQ_STATUS.error`` is set and also in the cycle in which an error is
being recorded. A clearing write to ``IRQ_STATUS`` does not take part, because
a ``STATUS`` read and a write never fall into one cycle. ``ID`` 0x5643_4C02
marks release 2.0 and earlier clusters, whose ``STATUS[12]`` reads 0.

APB registers
-------------

APB transfers follow AMBA APB (APB3 with ``pready`` and ``pslverr``). An access
whose address is not listed, or has ``paddr[1:0]`` other than 0, completes
with ``pslverr`` = 1 and read data 0, and writes nothing. Writes to read-only
registers complete with ``pslverr`` = 1. Bits outside the listed fields read 0
and ignore writes.

APB-side registers live in the ``pclk`` domain. They answer with no wait
state and keep their values through a core reset. Core-side registers live in
the ``clk`` domain and are reached through a handshake crossing, which adds
wait states (``pready`` low) of about four ``pclk`` cycles.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Side
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - APB
     - RO
     - 0x5643_4C03 from release 2.1 (0x5643_4C02 in release 2.0)
   * - 0x004
     - ``SCRATCH``
     - APB
     - RW
     - 32 bits, reset 0
   * - 0x008
     - ``CORE_STATE``
     - APB
     - RO
     - ``[0]`` core domain out of reset, as seen from ``pclk``
   * - 0x100
     - ``STATUS``
     - core
     - RO
     - ``[3:0]`` unit busy, ``[4]`` DMA busy, ``[5]`` broadcast busy, ``[6]`` BIST running, ``[7]`` drained, ``[11:8]`` command queue words, ``[12]`` error held or being recorded (from release 2.1)
   * - 0x104
     - ``IRQ_STATUS``
     - core
     - W1C
     - ``[0]`` done, ``[1]`` error, ``[2]`` BIST done
   * - 0x108
     - ``IRQ_ENABLE``
     - core
     - RW
     - ``[2:0]``, reset 0
   * - 0x10C
     - ``ERROR``
     - core
     - RO
     - ``[3:0]`` code of the first error, ``[5:4]`` unit of a code 4, ``[23:16]`` error count (saturates at 255); all clear when ``IRQ_STATUS.error`` is cleared
   * - 0x110
     - ``DONE_TAG``
     - core
     - RO
     - ``[15:0]`` tag of the last completed ``SYNC``, ``[31:16]`` completed ``SYNC`` count modulo 65536
   * - 0x114
     - ``BIST_CTRL``
     - core
     - W
     - writing ``[0]`` = 1 starts memory BIST, a write with ``[0]`` = 0 completes with ``pslverr`` = 0 and starts nothing; reads return 0
   * - 0x118
     - ``BIST_STATUS``
     - core
     - RO
     - ``[0]`` running, ``[1]`` done, ``[2]`` fail, ``[7:3]`` fail by group (units 0 to 3, kernel buffers)

``drained`` means that the command queue is empty, every unit is idle with its
write-back done, no AXI transaction is outstanding, no broadcast is running and
BIST is not running. It follows the other conditions a cycle late, but never
the queue, so a ``STATUS`` read that shows a queued word in ``[11:8]`` shows
``drained`` = 0. A W1C write clears the bits written as 1. An event that
sets a bit in the same cycle as a clearing write leaves the bit set.

A write to an APB-side register and a write to a core-side register are
independent. Two core-side accesses never overlap, since APB allows one
transfer at a time.

Memory BIST
-----------

A write of 1 to ``BIST_CTRL[0]`` starts March C- on all 34 macros at once. It
is accepted only while the cluster is drained and BIST is not running. A
command word taken in the cycle in which the start is accepted waits in the
queue until BIST ends.
Otherwise the write completes with ``pslverr`` = 1 and nothing starts. While
BIST runs, ``cmd_ready`` is low and ``STATUS.drained`` is 0. When every macro
has been tested, ``BIST_STATUS.done`` and ``IRQ_STATUS`` bit 2 are set. The
fail bits are final before ``done`` is set, and a read that shows ``done`` = 1
shows the final fail bits. ``done`` and the fail bits are cleared by the next
start, but ``IRQ_STATUS[2]`` is cleared only by a write. BIST leaves the
contents of every memory undefined, and words in the kernel FIFOs are
discarded. BIST takes under 4,000 cycles.

Resets
------

``rst_n`` and ``presetn`` may be asserted at any time, asynchronously to the
clocks. Each must stay low for at least 16 cycles of its own clock and of the
other clock (16 ``pclk`` cycles, 160 ns). Both clocks run during reset.

Core reset (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~

- The AXI outputs ``awvalid``, ``wvalid``, ``arvalid``, ``bready`` and ``rready``
  fall immediately with ``rst_n``, without a clock edge. The router is reset
  by the same ``rst_n``, and transactions in flight are abandoned on both sides.
- The assertion and release of ``rst_n`` are synchronized into ``clk``. From the
  third ``clk`` edge after ``rst_n`` falls, ``cmd_ready`` and every event are 0,
  and they stay 0 until at least 2 cycles after ``rst_n`` rises.
- ``cmd_ready`` rises within 16 cycles of the rise of ``rst_n``. A command
  offered from the first cycle after the release waits for ``cmd_ready`` and
  is then taken normally.
- A core reset empties the command queue, stops every engine and BIST, clears
  every core-side register and the kernel FIFOs, and leaves memory contents
  undefined. Every SRAM enable is 0 during reset.
- While the core domain is in reset, an APB access to a core-side register
  completes with ``pslverr`` = 1 and read data 0 and writes nothing. An access
  that was waiting in the crossing when the core reset arrived completes the
  same way. APB-side registers keep their values and answer normally.
- The first core-side APB access after the release completes normally
  once ``CORE_STATE[0]`` reads 1, and returns reset values. An access made
  between the rise of ``rst_n`` and that point completes either way.

APB reset (``presetn``)
~~~~~~~~~~~~~~~~~~~~~~~

- ``apb_pready`` and ``apb_pslverr`` fall immediately with ``presetn``.
- APB-side registers return to their reset values. The core domain keeps
  running: commands, DMA, broadcasts, BIST and events go on unchanged.
- A core-side access in flight when ``presetn`` falls is abandoned. A write
  of it may or may not have taken effect.
- The release is synchronized into ``pclk``. The APB logic leaves reset on
  the second rising edge of ``pclk`` after ``presetn`` rises, or on the third
  when the rise meets the synchronizer's sampling edge. An APB transfer
  started in the first cycle after ``presetn`` rises waits (``pready`` low)
  until then and completes normally, with ``pready`` high one edge later at
  the earliest. The ``pclk`` side's view of
  the core state is kept through an APB reset, so a core-side access made then
  completes as it would at any other time: the two synchronizers that carry
  the core state into ``pclk`` are not reset by ``presetn``.

Power
-----

A unit's root clock gate closes when the unit is drained and opens for an
operation, a DMA access, a broadcast beat, a BIST start or a reset. In the
spine, the DMA, kernel buffer and BIST branches have their own root gates. In
idle no SRAM has its enable asserted. None of this is visible at the ports,
except in power.

Unit ports
----------

The unit's ports are all on ``clk``. Every input is registered on entry and
every output leaves a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock, synchronous reset (registered in the cluster)
   * - ``op_valid``, ``op_ready``
     - in, out
     - 1
     - operation transfer
   * - ``op_data``
     - in
     - 92
     - operation
   * - ``kb_valid``, ``kb_ready``
     - in, out
     - 1
     - broadcast beat transfer
   * - ``kb_data``
     - in
     - 256
     - broadcast beat
   * - ``dma_wr_valid``, ``dma_wr_ready``
     - in, out
     - 1
     - DMA beat into the banks
   * - ``dma_wr_addr``, ``dma_wr_data``
     - in
     - 8, 256
     - beat row and beat
   * - ``dma_rd_valid``, ``dma_rd_ready``
     - in, out
     - 1
     - DMA beat read request
   * - ``dma_rd_addr``
     - in
     - 8
     - beat row
   * - ``dma_rd_data_valid``, ``dma_rd_data``
     - out
     - 1, 256
     - beat read data, in request order
   * - ``unit_busy``
     - out
     - 1
     - an operation or DMA access is queued or running
   * - ``unit_done``
     - out
     - 1
     - one-cycle pulse when an operation has written its last row
   * - ``unit_error``
     - out
     - 1
     - one-cycle pulse when an illegal operation is discarded
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse that starts March C- on the unit's 8 macros (four banks and a scratchpad per lane). While BIST runs the cluster sends the unit nothing, and other inputs give undefined results.
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 1
     - ``bist_fail`` is final when ``bist_done`` rises; both clear at the next start
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - test
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``UNIT_SCAN_CHAINS``
     - scan chains

Unit handshakes
~~~~~~~~~~~~~~~

Every valid on a unit input is one transfer in that cycle. There is no
combinational path from a valid to a ready. A sender may send in any cycle in
which the ready it has registered is high. Because ready and valid are each
registered on both sides of the boundary, a ready output that is high promises
room for 6 more transfers. ``dma_rd_data_valid`` has no ready: the cluster
requests a beat only when it has room for its data. Read data comes back in
request order, at least 4 cycles after the cycle in which ``dma_rd_valid`` is
high at the pin. The order of a DMA read and a DMA write of one beat row in
flight together, and of DMA writes to rows that a running operation uses, is
undefined, and the cluster never sends them.

Unit reset
~~~~~~~~~~

The unit registers ``rst_n`` once more. From the third ``clk`` edge after
``rst_n`` falls until it rises, ``unit_busy``, ``unit_done``, ``unit_error``,
``dma_rd_data_valid``, ``bist_done``, ``bist_fail`` and the four readys are 0.
The readys rise within 4 cycles of the rise of ``rst_n`` with no other input.
A reset empties the unit's queues and its kernel FIFO, also in an idle unit,
and leaves memory contents undefined.

Bank arbitration
~~~~~~~~~~~~~~~~

Each bank grants one access per cycle, in the fixed priority: lane operand
reads, then result write-back, then DMA. A DMA access that loses waits at
most 16 cycles, since the arbiter grants it once it has waited that long. A
lane whose read loses stalls the whole unit's lane pipeline, so lanes stay in
step. These conflicts change timing, never results.

Lane operand reads are issued up to 8 cycles ahead of use from two row
registers per lane. With ``swap``, a lane uses one row in 8 cycles, so the
lanes of a unit need at most ``LANES`` bank reads in 8 cycles. With source rows spread over
the four banks (``a_step`` and ``a_lane`` chosen so that the lanes' rows fall
in different banks), a ``DOT8`` with ``swap`` runs without stalls.
