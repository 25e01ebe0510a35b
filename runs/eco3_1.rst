ECO 3 on release 2.1's spares
=============================

ECO 3 changes the top of release 2.1 in metal alone. The AXI write master's
burst length FIFO is pushed with ``send`` and ``staged_length`` instead of the
registered address handshake, so write data no longer waits for ``awready``
(design review E5). ``drained`` is qualified by the command queue's count in
the same cycle, so a ``STATUS`` read never shows ``drained`` with a queued
word and a BIST start is not accepted in the cycle after a word arrives (E6).
The sources stay release 2.0's: make applies ECO 2's patches and then
``eco/eco3``'s to a copy, and the layout starts from ECO 2's filled cluster.

The layout figures below come from ``make eco`` and ``make eco-paths`` at 4
threads in the working tree on the committed list, and a whole sign-off run
there on ECO 2's bench (``eco3_full_wt``, not committed). The sign-off
figures of record come from the release run, ``runs/release_6.rst``.

The patches
-----------

.. list-table::
   :header-rows: 1

   * - Patch
     - Lines added
     - Lines removed
     - What it changes
   * - ``rtl.patch``
     - 11
     - 18
     - ``axi_write_master.sv``: ``u_lengths`` takes ``send`` and
       ``staged_length``, and the ``address_accepted`` and
       ``accepted_length`` registers go. ``command_frontend.sv``: the
       register becomes ``drained_state``, and ``drained`` is it and an empty
       queue (no queued and no held word) in the same cycle
   * - ``model.patch``
     - 24
     - 0
     - ``status_consistent``, the rule that one ``STATUS`` word's fields
       agree, with 14 checks of its own in ``model_check_tb``
   * - ``tb.patch``
     - 249
     - 25
     - the router can hold ``awready`` until it sees write data and takes
       data before its address; ``test=dma_axi`` ends with stores to such a
       router (3 beats to 0x0010_0000, 20 beats from 0x0020_0FE0 across a
       page, four back-to-back stores, a slow router with a beat row that
       wraps), each to a ``SYNC`` with a bounded wait and the memory against
       the model; the address-before-data rule is checked on the valids in
       every run; ``test=bist`` ends with 41 ``STATUS`` reads and a set of
       BIST starts swept one cycle apart against an arriving ``SYNC`` word

The bench keeps its twelve runs. The old address-before-data check compared
handshakes and so rejected data taken before its address, which AXI allows,
and ECO 2's bench fails ECO 3's RTL on it (``test=resets``, 3 errors, also in
gate-level simulation of the working-tree run). The new check is on the
valids. A scratch copy of the RTL that loads the length one cycle before
``awvalid`` fails it (``WVALID of write burst 43 before its AWVALID``).

.. list-table::
   :header-rows: 1

   * - Run
     - ECO 2's RTL, ECO 3's bench
     - ECO 3's RTL and bench
   * - ``test=dma_axi``
     - fail, 8 errors
     - pass
   * - ``test=bist``
     - fail, 2 errors
     - pass
   * - the other ten
     - pass
     - pass

First errors on ECO 2's RTL::

    3 beats to 0x0010_0000: no progress with AWVALID 1, WVALID 0 and the router waiting for write data
    STATUS 0x00000180 with the SYNC 70 cycles of lead: drained with a queued word or a busy engine
    BIST start accepted with the SYNC 70 cycles of lead, where STATUS shows 1 queued words

With the three patches, ``make bench-eco`` passes lock, design, bench and
coverage (lines 99.5%, branches 98.8%), ``make mutants-eco`` catches 27 of 30
and 18 of 20 with the same survivors as release 2.1, and the patched model's
check passes 140 of 140. The ``STATUS`` and BIST sweeps rest on the APB
crossing sampling a transfer at a fixed ``clk`` edge after a phase-locked
``pclk`` start. A start delay of 4 ``pclk`` cycles put the request on a
``clk`` edge and moved the sample by a cycle, so the bench uses 5; a change
of the crossing's timing needs that delay checked again.

The mapping
-----------

The cluster's netlist has ``send`` only inside the AW registers' enable,
where the AO32 ``_27229_`` gives ``rst_n & !send``. Every gate that took
``address_accepted`` also takes ``rst_n`` (the pointers', the count's and the
entries' next states), so the AO32's output replaces the register's ``QN`` and
its inverter ``_31001_`` then gives ``send``. ``staged_length``'s ``QN``
replaces ``accepted_length``'s. The two registers keep only their scan-chain
loads, which sign-off's equivalence items leave out with ``scan_en`` at 0.

.. list-table::
   :header-rows: 1

   * - Function
     - Type
     - Spare
     - Distance (um)
   * - ``send`` for the count's adder
     - AOI21
     - ``spare_08_axi_write_gate6``
     - 8.7
   * - queue words 0 or 1 set
     - NAND2
     - ``spare_03_frontend_gate2``
     - 9.2
   * - queue words 2 or 3 set
     - NAND2
     - ``spare_04_frontend_gate3``
     - 18.3
   * - a held word
     - OAI21
     - ``spare_03_frontend_gate7``
     - 8.0
   * - queue empty
     - NOR2
     - ``spare_04_frontend_gate5``
     - 4.8
   * - ``drained_state`` and no held word
     - NOR2
     - ``spare_03_frontend_gate5``
     - 5.4
   * - ``!drained`` to the OR2 ``_27690_``
     - OAI22
     - ``spare_03_frontend_gate9``
     - 4.1

Nine released pins move (three to the AO32's output, five to
``staged_length``'s outputs, one to the OAI22) and one more to the AOI21. The
list changes 33 nets: 21 signal nets of the release, 5 tie nets and 7 new
outputs. The router left 0 violations, and sign-off counts 33 nets rerouted
against the goal of 41, with 0 cells added, removed, moved or resized.

Timing
------

The first list gave ``send`` to every load through the AO32 and ``_31001_``,
which drives seven loads with an 81 ps slew. The quick sign-off run of slack
failed on one endpoint::

    fail setup/func/SS: -0.006291 ns (at least 0), m_axi_awready to u_dma.u_write.u_lengths.count[2]$_DFF_P_/D

The path is ``awready`` (420 ps outside share), its input buffers, the
inverter, the AO32, ``_31001_`` and the count's three full adders. The second
list feeds the adder from its own spare AOI21 on the inverted ``awready``,
``awvalid`` and the inverted ``staged_valid``, which skips the AO32 and
``_31001_``: +42.1 ps on the same path, now the worst of the design.

The edit stage timed hold through every changed net at FF on placement
estimates: 14.8 ps at the least in each mode, on the old ``accepted_length[3]``
output that now feeds only a scan input. ``make eco-paths`` with the final
parasitics, ECO 2's layout against ECO 3's:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Mode
     - Setup SS 2.1
     - Setup SS ECO 3
     - Hold FF 2.1
     - Hold FF ECO 3
   * - ``u_lengths.count[0]/D``
     - func
     - 249.4
     - 132.6
     - 60.9
     - 33.8
   * - ``u_lengths.write_pointer[0]/D``
     - func
     - 506.8
     - 144.6
     - 52.5
     - 36.7
   * - ``u_write.awvalid/D``
     - func
     - 216.5
     - 203.2
     - 25.7
     - 30.8
   * - ``bist_start/D``
     - func
     - 335.2
     - 335.0
     - 57.5
     - 91.3
   * - worst of the design
     - func
     - 63.1
     - 42.0
     - 9.5
     - 9.5
   * - worst of the design
     - shift, capture
     - 3,057.9
     - 3,057.9
     - 9.5
     - 9.5

Every other touched endpoint keeps at least 640 ps of setup in func and 15 ps
of hold in every mode. The working-tree sign-off run passed every item but
those that read the bench (ECO 2's, then), ``levels`` and ``record``: frozen
7 of 7, goals, equiv, rtl, crossings, slack, drc, power and IR among them,
with the top's skew at 28.149 ps and 358 excepted endpoints, as in release
2.1.

Also changed
------------

- The ECO list in the make file is now a chain (``ECOS``), each ECO's patches
  applied after those of the ones before it and its layout started from the
  one before. New nets take the ECO's prefix (``ECO_NET_PREFIX``), part of the
  edit stage's key; ECO 2 was rebuilt with it to its GDS, ``39f6e34c...``.
- ``ID`` stays 0x5643_4C03, since no new feature is asked for, so software
  cannot tell release 2.2 from 2.1 by ``ID``.

Not run
-------

No mutant of the draw fell in the new logic, so the mutants say nothing of
it; the bench's failures on ECO 2's RTL are the evidence. The bench runs the
data-first router in ``test=dma_axi`` only, and the random runs keep the
ordinary router.
