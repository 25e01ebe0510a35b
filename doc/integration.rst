Pipit-VCL integration notes
===========================

The cluster is delivered as one hard macro, ``vector_cluster``, with its four
``vector_unit`` partitions inside. It connects to the NoC through a 256-bit
AXI4 master, to the control processor through the 64-bit command port and the
event outputs, and to the register bus through APB. The accelerator uses four
identical instances. Ports, commands and registers are defined in
*Pipit-VCL interface*, the design behind them in *Pipit-VCL plan*, and the
measured power and drop in *Pipit-VCL power and IR report*. The views that are
handed over, and how they are built, are listed in *Pipit-VCL hand-off
package*.

Figures below name the run that measured them (records in ``runs/``). The
layouts are those of release 2.1, the release run ``release_5``: the unit of
release 2.0 and ECO 2 on release 2.0's cluster. Release 2.0 (``release_4``)
laid both levels out again from sources that hold ECO 1 of release 1.2, with
spare cells, and with the outline, pins, macro places and grid of
``release_1``. ECO 2 changed only wires and the connections of nine spare
gates at the top, so ports, pins, outline, placement and clock tree are
release 2.0's. A figure that names an earlier run comes from a part of the
layout that the later releases did not change.

Outline
-------

The outline is frozen. The abstract (LEF) is of class ``BLOCK`` with symmetry
X and Y, and its origin is the die's lower left corner.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Run
   * - ``vector_cluster``
     - 312.552 x 345.600
     - 307.152 x 340.200, 2.7 um in from each die edge
     - ``release_1``
   * - ``vector_unit``
     - 117.558 x 164.160
     - 116.478 x 163.080, 0.54 um in from each die edge
     - ``release_1``

``vector_cluster`` has no parameter that the chip sets. ``scan_in`` and
``scan_out`` are 176 bits wide in the stitched netlist. In functional use
``scan_en``, ``test_mode`` and every ``scan_in`` bit are held at 0, which the
cluster's functional timing assumes.

Pins
----

All signal pins lie on three edges over the spine, and the east edge has none.
Positions are from the die's lower left corner, taken from the routed DEF of
the layout signed off in ``cluster_signoff_2``, and the pins are unchanged in
``release_1``. The pins of an edge alternate between its two layers.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stretch (um)
     - Layers and pins
     - Ports
   * - north
     - x 136.3 to 177.1
     - M5 370, M7 272
     - ``m_axi_*`` (640), ``clk`` (M5, x 156.30), ``rst_n`` (M5, x 157.26)
   * - west
     - y 167.7 to 176.8
     - M4 81, M6 68
     - ``cmd_*`` (66), ``apb_*`` (81), ``pclk``, ``presetn``
   * - south
     - x 145.8 to 166.8
     - M5 204, M7 153
     - ``scan_in`` (176), ``scan_out`` (176), ``scan_en``, ``test_mode``, ``evt_*`` (3)
   * - east
     -
     -
     - none
   * - whole die
     - see Supply
     - M9
     - ``VDD``, ``VSS``

The AXI write channels (``aw``, ``w``, ``b``) lie west of ``clk`` and the read
channels (``ar``, ``r``) east of it. The west stretch is the mouth of the
channel between the north and south units, and the NoC router is expected
beside the north edge, since the AXI budget assumes a short path.

Inside the cluster each unit has its 965 signal pins on M4, on the edge that
faces the spine, from y 11.7 to 152.5 um of the unit in its own orientation
(``N``, spine to the east), and its supply pins are its M6 straps
(``unit_signoff_3``, unchanged in ``release_1``).

Keep-outs
---------

- The abstract blocks M1 to M9 and the threshold-voltage layers over the whole
  die. The chip routes no wire over the cluster and puts no cell or via of its
  own there.
- The die's outer 2.7 um hold no cells, only pins and the ends of the grid's
  straps. The abstract has no halo of its own beyond the die.
- The chip's routing must reach every pin on its layer across the die edge,
  so each pin stretch above needs free tracks on M5 and M7 (north and south)
  or M4 and M6 (west) in front of it.
- The bump sites over the cluster carry the cluster's supply and nothing else
  (see Supply).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - ``pclk``
   * - functional
     - 0
     - 0
     - 0.938 ns (1.066 GHz)
     - 10 ns, asynchronous to ``clk``
   * - shift
     - 1
     - 1
     - 10 ns (100 MHz)
     - not used
   * - capture
     - 1
     - 0
     - 10 ns
     - not used

The AXI port, the command port and the events are all timed on ``clk``, so the
router and the command source must be clocked from the same ``clk`` tree. The
cluster's Liberty model gives the insertion delay from the ``clk`` pin, and the
chip's tree balances its own registers at these ports against it. In both
test modes ``clock_mux`` clocks the APB logic from ``clk`` and the reset
synchronizers are bypassed, so the tester drives ``clk`` alone.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Either may be
asserted at any time, asynchronously, and must stay low for at least 16 cycles
of both clocks (160 ns). Both clocks must run during reset. The chip need not
synchronize either reset, because the cluster does. ``rst_n`` must also be the
router's ARESETn for this port.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - At the ports
     - Inside
   * - ``rst_n``
     - ``awvalid``, ``wvalid``, ``arvalid``, ``bready`` and ``rready`` fall at
       once, without a clock edge, and the router must abandon its side of
       every transaction at the same time. ``cmd_ready`` and every event are 0
       from the third ``clk`` edge after ``rst_n`` falls until at least 2
       cycles after it rises, and ``cmd_ready`` rises within 16 cycles of the
       release.
     - The command queue empties, every engine and BIST stop, the core-side
       registers and kernel FIFOs clear, and every memory becomes undefined.
       APB stays usable. APB-side registers keep their values, and a core-side
       access ends with ``apb_pslverr`` = 1 until ``CORE_STATE[0]`` reads 1.
   * - ``presetn``
     - ``apb_pready`` and ``apb_pslverr`` fall at once.
     - The APB-side registers return to their reset values, and a core-side
       access in flight is abandoned (its write may or may not have taken
       effect). The core runs on, and commands, DMA, broadcasts, BIST and
       events are not affected.

The interface, section *Resets*, gives what the first access after each reset
returns.

Port timing
-----------

Each budget is the time taken outside the cluster. It is counted from the
clock's mean arrival at the cluster's registers, which sign-off's port
constraints set from the clock tree, so the chip times its own launch and
capture registers against the cluster's ``clk`` or ``pclk`` pin plus the
insertion delay of the Liberty model. Minimum input delays are 0, so the
cluster closes hold at its inputs by itself, and the chip must hold each input
stable until the launching edge has reached the cluster's clock pin. Inputs are
characterized with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a 10 fF load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Outside the cluster
     - Inside, after 28 ps of uncertainty
   * - ``m_axi_*`` in and out
     - functional
     - ``clk``
     - 420 ps
     - 490 ps
   * - ``cmd_*`` in and out
     - functional
     - ``clk``
     - 515 ps
     - 395 ps
   * - ``evt_*`` out
     - functional
     - ``clk``
     - 375 ps
     - 535 ps
   * - ``apb_*`` in and out
     - functional
     - ``pclk``
     - 4 ns
     - 5.972 ns
   * - ``scan_en``, ``test_mode``
     - functional
     - ``clk``
     - 60%, 562.8 ps
     - 347.2 ps
   * - ``scan_out``
     - functional
     - ``clk``
     - 10%, 93.8 ps
     - 816.2 ps
   * - every port but the clocks
     - shift, capture
     - ``clk``
     - 60%, 6 ns
     - 3.972 ns

``rst_n`` and ``presetn`` have no budget. Their paths into the synchronizers
and onto the forced handshake outputs are bounded by one period of the clock
they reset, and carry no hold requirement.

Sign-off counts the budgets from the mean over the top's own registers. Our
flat timing of both levels counts them from the mean over all registers,
which lies earlier because the units hold most of them and their registers
sit 17 to 19 ps before the top's at SS (``cluster_route_5``). Both pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - worst setup slack at SS, func, sign-off of the cluster
     - +61.4 ps (``cmd_data[9]``)
     - ``release_5``
   * - worst hold at FF, flat, every mode
     - +9.5 ps
     - ``release_5``
   * - command port hold at FF, func, flat
     - +17.7 ps
     - ``cluster_route_5``

Scan
----

The cluster is full scan with mux-D flops (``SDFH*``). Every chain holds flops
of ``clk`` alone in the test modes, so no lockup latches are needed. Every
clock gate passes the clock while ``scan_en`` is 1, and ``scan_en`` drives a
buffer tree of ``BUFx4`` with a fanout of at most 24.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Contents
     - Run
   * - ``scan_in[0]`` to ``[139]``
     - 262 to 263
     - the units' flops, 35 chains a unit
     - ``release_4``
   * - ``scan_in[140]`` to ``[175]``
     - 253 to 254
     - the top's own flops, ``pclk`` flops included
     - ``release_4``
   * - all 176
     - 253 to 263, spread 4.0%
     - every chain shifted through in simulation of the routed netlists
     - ``release_4``

The spare flops (48 in each unit, 44 at the top) are in no chain: they are
plain flops without scan, with their clock and data pins tied low. A later
fix that uses one connects its clock, and that flop stays outside the chains.

A full load or unload takes 263 shift cycles, 2.63 us at 100 MHz. In shift the
tester holds ``test_mode`` and ``scan_en`` at 1, and in capture ``test_mode`` at
1 and ``scan_en`` at 0. Because ``test_mode`` takes ``rst_n`` and ``presetn``
past their synchronizers, the tester changes them only between capture pulses,
with the clocks stopped. Test patterns are not part of the hand-off.

The package has each level's Liberty in ``shift`` and ``capture`` as well as
``func``, for timing the stitched chains at chip level. The kit's clock gates
condition their clock arc on ENA and SE, so a timer that holds ``scan_en`` at
1 leaves the registers behind them unclocked. The package's sessions read
copies of the sequential libraries without that condition
(``scripts/icg_arcs.py``), and a chip timing shift should do the same.

Memory BIST
-----------

One APB sequence tests all 34 SRAMs at once with March C-:

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Register
     - Value
   * - 1
     - read, until bit 7 is 1
     - ``STATUS`` (0x100)
     - ``drained``
   * - 2
     - write
     - ``BIST_CTRL`` (0x114)
     - 0x1. A write that ends with ``apb_pslverr`` = 1 was refused, because the cluster was busy or BIST was running.
   * - 3
     - wait for ``evt_irq`` with ``IRQ_ENABLE[2]`` set, or read until bit 1 is 1
     - ``IRQ_STATUS`` (0x104) or ``BIST_STATUS`` (0x118)
     - BIST done
   * - 4
     - read
     - ``BIST_STATUS`` (0x118)
     - bit 2 fail, bits 7:3 the failing groups
   * - 5
     - write
     - ``IRQ_STATUS`` (0x104)
     - 0x4, to clear the BIST done bit

A run holds ``cmd_ready`` low for 2,568 ``clk`` cycles (2.41 us), from the
cycle after the start is accepted, in each of the five runs of ``test=bist``
on release 2.2's RTL (``make cycle-figures``, in ``interface_figures_2``).

A failure is reported by group, not by macro. ``BIST_STATUS`` bits 3 to 6 are
``u_unit0`` to ``u_unit3``, each covering the unit's four banks and four
scratchpads, and bit 7 covers both kernel buffers. The fail bits are final
before ``done`` is set, and a read that shows ``done`` shows them. For
example, a stuck bank 2 in ``u_unit3`` reads ``BIST_STATUS`` = 0x46 and a stuck
``u_kbuf1`` reads 0x86 (the BIST bench with stuck macro models, in
``cluster_signoff_2``). Afterwards every memory holds undefined data and the
kernel FIFOs are empty, so data and kernels must be loaded again.

Supply
------

The cluster has one supply, VDD and VSS, which is always on. It contains no
power switches, isolation or retention, and the chip's power intent treats it
as one domain. Idle power is saved inside by root and fine clock gates and by
turning every SRAM enable off, which is not visible at the ports.

The cluster's grid ends on M9 in vertical bands of five 2 um straps at a
3.2 um pitch (14.8 um wide), which run from y 2.691 to 342.909 um and are the
``VDD`` and ``VSS`` pins of the abstract. The chip's bumps must stand over
these bands, each 16 um bump centred on a band of its own net:

.. list-table::
   :header-rows: 1

   * - Net
     - Bumps
     - Centres x (um)
     - Centres y (um)
   * - VSS
     - 42
     - 22.7 + 50i, i = 0 to 5
     - 22.7 + 50j, j = 0 to 6
   * - VDD
     - 36
     - 47.7 + 50i, i = 0 to 5
     - 47.7 + 50j, j = 0 to 5

These are the sources of the static IR analysis (``signoff/vector_cluster.bumps.toml``,
written from the routed DEF of ``cluster_route_4``, whose M9 bands are
unchanged in ``release_1``), which feeds each bump's band at points 2 um apart
over its footprint. The limit of 3% a rail at 1.25 times full-load power covers
the drop from the bumps to the cells. The package and bump drop are outside
it.

Estimates
---------

The SRAM timing views are typical only and carry a 10% derate, so timing that
passes through an SRAM in the Liberty models is an estimate. The SRAM power and
every drop figure that rests on it are estimates too, as the power and IR
report marks them.
