Release 2.2 sign-off
====================

Commit ``6ed6836`` was cloned afresh into an empty build folder, and one
``make signoff THREADS=4 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` built the
unit, release 2.0's cluster, ECO 2 on it and ECO 3 on that from the committed
files to GDS, ran sign-off at the unit and at the ECO 3 cluster with
``--record`` and ran the 14 own checks on the unit and that cluster. The
clone stayed at that commit throughout, and the run was started once. The
unit's release bars (``-j 8``) ran after the unit's whole run, beside the
cluster's; ``make handoff THREADS=3`` and the cluster's release bars
(``-j 8``) followed. DRC draws with further seeds ran in the working tree's
build folder on the same GDS, so the machine held 16 to 20 busy threads on
its 15 cores for most of the run.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
   * - unit, release 2.0's cluster, ECO 2 and ECO 3 to GDS
     - 15:47 to 16:05
   * - sign-off of the unit, ``-j 8``
     - to 16:40
   * - sign-off of the ECO'd cluster, ``-j 8``, with the own checks beside
     - to 17:37
   * - release bars of the unit, ``-j 8``
     - 17:11 to 17:39
   * - ``make handoff`` (to 18:00), and the release bars of the ECO'd cluster from 17:46
     - 17:39 to 18:31

Layouts
-------

::

    0c5f308e5aaa3a6271bb65e6b286b8b6484d8e6f404da55f931fdf1201b9bae3  build/vector_unit/final/vector_unit.gds
    324a5762f1cb7b284d259fd8a5aaac31c2d73156c8ac268bc52cf93d75204f9d  build/vector_cluster/final/vector_cluster.gds
    39f6e34c586a493acbc8b0d8e69b7de3cf43c5f697b1806afbfa981e3660ed82  build/vector_cluster_eco2/final/vector_cluster.gds
    1ccabf6f813f2a261b38c2adecd7b7f1409aa19e6b15aa1a82db7a66941db9fe  build/vector_cluster_eco3/final/vector_cluster.gds

The unit, release 2.0's cluster and release 2.1's cluster rebuilt to their
releases' SHA-256, and the ECO 3 cluster to that of the working tree's build
of the same commit.

Verdicts
--------

::

    OPEN  mutants      1 of 2 items passed, 2017 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN vector_unit (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed, 323 s
    PASS  crossings    11 of 11 items passed, 446 s
    PASS  bench        16 of 16 items passed, 874 s
    PASS  gatesim      24 of 24 items passed, 1173 s
    PASS  rtl          6 of 6 items passed, 1780 s
    PASS  mutants      2 of 2 items passed, 3019 s
    PASS  drc          3 of 3 items passed, 3407 s
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN vector_cluster_eco3 (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

Both are open on the rows of ``signoff/pending`` alone. The ECO 3 cluster
passes every item that release 2.1's cluster passed, with ``frozen`` (base
layers, placement, clock tree, ports, pins, pin order and outline of release
2.1: 0 changes each) and ``goals`` (0 cells added, removed, moved and
resized, 33 nets rerouted against 41). Its bench passes 16 of 16 items with
ECO 3's bench, ``gatesim`` 24 of 24 on the patched synthesis and the ECO'd
netlist, and ``equiv`` and ``rtl`` prove the ECO'd netlist against the
patched RTL with ``scan_en`` at 0. The unit's survivors are those of release
2.0, and the cluster's mutants catch 27 of 30 and 18 of 20 in control, with
the survivors of release 2.1.

Release bars
------------

::

    FAIL  mutants      1 of 2 items passed, 1680 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL vector_unit (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

::

    PASS  frozen       7 of 7 items passed, 237 s
    PASS  crossings    11 of 11 items passed, 249 s
    PASS  mutants      2 of 2 items passed, 2163 s
    PASS  drc          3 of 3 items passed, 2688 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail vector_unit: build/signoff/release_vector_unit/report.json says FAIL [open: the unit is release 2.0's unit, whose whole run is open on its mutant item alone (24 of 30 against 26 by the un ...]
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL vector_cluster_eco3 (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults

At the release bars an open item fails: the unit fails on its mutant item
alone and the ECO'd cluster on the unit's verdict alone, and the record
items pass against the figures that the whole runs wrote.
``runs/signoff.csv`` now holds this run's rows for ``vector_unit`` (equal
to release 2.1's) and ``vector_cluster_eco3``; the rows of ``vector_cluster``
(release 2.0), ``vector_cluster_eco1`` (release 1.2) and
``vector_cluster_eco2`` (release 2.1) stay.

Figures against release 2.1
---------------------------

Sign-off figures are from this run's whole runs and release 2.1's
(``runs/release_5.rst``); own-check figures from both runs' own checks.
Figures resting on the SRAMs' typical-only views or the SRAM power
estimates are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - unit setup at SS / hold at FF, every mode (sign-off)
     - +44.1 / +9.0 ps
     - +44.1 / +9.0 ps
   * - cluster setup at SS / FF / TT, func (sign-off)
     - +61.4 ps at SS
     - +42.1 / +205.8 / +157.0 ps
   * - cluster setup at SS / FF / TT, shift and capture (sign-off)
     - +3,077.4 / +3,497.1 / +3,350.4 ps
     - +3,077.0 / +3,495.8 / +3,351.4 ps
   * - cluster hold at FF / SS / TT, every mode (sign-off)
     - +9.5 / +39.6 / +22.4 ps
     - +9.5 / +39.6 / +22.4 ps
   * - flat setup at SS func / hold at SS / hold at FF (own check)
     - +41.2 / +30.4 / +9.5 ps
     - +41.2 / +30.4 / +9.5 ps
   * - flat setup at SS, shift and capture (own check)
     - +3,064.3 ps
     - +3,065.4 ps
   * - skew, unit / cluster top (sign-off)
     - 23.09 / 28.151 ps
     - 23.09 / 28.149 ps
   * - skew, each unit / all registers, flat (own check)
     - 22.8 / 30.2 ps
     - 22.8 / 30.2 ps
   * - static IR, unit / cluster (sign-off, estimate)
     - 0.48% / 1.87%
     - 0.48% / 1.87%
   * - IR at 1.25 x full load, VDD / VSS (own check, estimate)
     - 2.49% / 2.89%
     - 2.49% / 2.89%
   * - full load / idle / partial load standard-cell power (own check, estimate)
     - 35.3627 / 4.1200 / 10.5978 mW
     - 35.3627 / 4.1200 / 10.5979 mW
   * - idle / partial load of full load (own check, estimate)
     - 11.651% / 29.969%
     - 11.651% / 29.969%
   * - flops behind clock gates / SLVT share (own check)
     - 98.6% / 4.8%
     - 98.6% / 4.8%
   * - cluster power in sign-off (estimate)
     - 314.0497 mW
     - 314.0498 mW
   * - excepted endpoints of the cluster (sign-off)
     - 358
     - 358
   * - cluster bench coverage, lines / branches (sign-off)
     - 99.6% / 99.0%
     - 99.5% / 98.8%

One figure is worse against a margin: func setup at SS falls from +61.4 to
+42.1 ps. The worst path is now ``m_axi_awready`` (420 ps outside share) to
the burst length FIFO's ``count[2]`` through the input buffers, an inverter,
the spare AOI21 and the count's three full adders; before ECO 3 ``awready``
reached only the AW registers' enables. With the AO32 and ``_31001_`` in
that path it missed by 6.3 ps (``runs/eco3_1.rst``). Branch coverage falls by
0.2 points with the larger bench's new branches. The other changes lie
within 1.3 ps.

Own checks
----------

``make signoff`` ran the 14 own checks on the unit and the ECO 3 cluster,
and all passed:

::

    PASS scan shift vector_unit, final: 35 chains simulated, 262 to 263 flops (spread 0.4%), 48 spare flops of vector_unit left out (clock tied off, in no chain by design)
    PASS scan shift vector_cluster, final: 176 chains simulated, 253 to 263 flops (spread 4.0%), 44 spare flops of vector_cluster left out (clock tied off, in no chain by design)
    PASS scan shift vector_cluster-black-box, final: 36 chains simulated, 253 to 254 flops (spread 0.4%), 140 chains through black boxes not simulated, 44 spare flops of vector_cluster left out (clock tied off, in no chain by design)
    PASS four-state reset (RTL): 11 control outputs known in all 800 samples after reset
    PASS four-state reset (final netlists): 11 control outputs known in all 800 samples after reset
    PASS clock gating (final, at least 92% of the function's flops; spare flops, clocks tied off, are left out by name): vector_unit 98.8% (9078 of 9185, 48 spare flops left out), vector_cluster 97.5% (8894 of 9119, 44 spare flops left out), total 98.6% (45206 of 45859)
    PASS SLVT share (final, at most 28% of the function's cells; spare cells are left out by name): vector_unit 5.6% (2028 of 35933, 360 spare cells left out), vector_cluster 1.0% (345 of 33140, 330 spare cells left out), total 4.8% (8457 of 176872)
    PASS SRAM enables in idle (RTL): 50 enable pins of 34 SRAMs over 3752 ns, 0 not at 0 throughout
    PASS SRAM enables in idle (final netlists): 50 enable pins of 34 SRAMs over 3752 ns, 0 not at 0 throughout
    PASS power fractions (final): full load 35.36 mW, idle 4.12 mW = 11.7% (at most 15%), partial load 10.60 mW = 30.0% (at most 40%)
    PASS flat timing (final, propagated clocks): worst slack in ps, setup ss func +41.2, hold ss func +30.4, setup ss shift +3065.4, hold ss shift +30.4, setup ss capture +3065.4, hold ss capture +30.4, hold ff func +9.5, hold ff shift +9.5, hold ff capture +9.5
    PASS clock skew vector_unit (final): all 9185 flops 22.8 ps (latency 253.0 to 275.8 ps), limits 80 ps in a block and 80 ps in all, 48 spare flops left out (clocks tied off)
    PASS clock skew vector_cluster (final): u_unit0 22.8 ps, u_unit1 22.8 ps, u_unit2 22.8 ps, u_unit3 22.8 ps, all 45776 flops 30.2 ps (latency 415.2 to 445.4 ps), limits 80 ps in a block and 100 ps in all, 236 spare flops left out (clocks tied off)
    PASS IR drop of both levels at 1.25 x full load: VDD 2.49%, VSS 2.89%, at most 3% a rail
    14 of 14 checks passed

The checks leave every spare cell out by name, the seven that ECO 3 uses as
well; they are regular-threshold gates and no flop.

DRC coverage
------------

The whole run of the ECO 3 cluster drew the same 224 of its 1,120 windows as
release 2.0's and 2.1's, since the die is the same. Further draws with seeds
2 to 7 ran in the working tree's build folder on a GDS with the clone's
SHA-256 (``1ccabf6f...``): seeds 2 and 3 two at a time with ``-j 4`` beside
the release run (77 minutes each), 4 to 6 three at a time with ``-j 3`` (77
minutes each) and 7 alone with ``-j 12`` (21 minutes), all clean. With the
release run's whole-run folder copied into that build folder, ``make
drc-coverage-vector_cluster_eco3 DRC_SEEDS_vector_cluster_eco3="2 3 4 5 6
7"`` counted:

::

    PASS drc coverage vector_cluster_eco3: 583 of 1120 windows (52.1%, at least 50%) over 7 runs, 0 empty windows not counted

The first count, over seeds 2 and 3 alone, was 395 windows (35.3%) and failed
the project's 50% bar; the further draws were made for that. The make file's
default list for this level also holds seed 8, which was not drawn. The
unit's GDS is release 2.0's, and its coverage stays at 110 of 204 windows
(53.9%).

Hand-off package
----------------

``make handoff THREADS=3`` in the clone, after ``make signoff`` and beside
the cluster's release bars, built and checked the package in 21 minutes.
The manifest names the commit with the sources as committed, the unit as
``release 2.0`` built in ``build/vector_unit``, and the cluster as ``ECO 3
on release 2.1, which is ECO 2 on release 2.0`` built in
``build/vector_cluster_eco3`` with the patches and spare lists of
``eco/eco2`` and ``eco/eco3``. The package holds 48 files and the manifest
(686 MB), and its GDS files carry the hashes above. All three checks pass:

::

    PASS  check-handoff-pins-vector_unit LEF pins against GDS (vector_unit): 967 pins, 1027 shapes ..., 0 faults
    PASS  check-handoff-pins-vector_cluster LEF pins against GDS (vector_cluster): 1150 pins, 1208 shapes ..., 0 faults
    PASS  check-handoff-timing         model against flat timing (vector_cluster on vector_unit's model): 9 modes and corners, slack in ps, model less flat within 10.0 ps

In every mode and corner the cluster on the unit's model and flat timing
give the same worst slack at their common endpoints, and no endpoint differs
by more than 2.6 ps in setup or 2.4 ps in hold.

CI
--

``.ci/run`` ran in a clean clone of ``a0458d9`` (the release commit with
the ECO's run record and this run's sign-off rows) with an empty HOME and
passed in 1,306 s (22 min). Three DRC draws of ``-j 3`` each ran beside it
for the whole time, so the load average was 9 to 18 on the 15 cores; the
quiet machine's time was not measured. It ran the model checks (107 of 107
on the released model, 140 of 140 on ECO 3's), the cluster's design, bench
and coverage items (16 of 16 bench items) and its mutants (27 of 30, 332 s),
the same for ECO 3's configuration on its patched sources (16 of 16; mutants
381 s), the unit through global placement with its floorplan check and
equivalence proof (EQUIVALENT), and the early sign-off of both levels. The
clone lay outside the project folder, so the lock item printed N/A there;
the release clone compared it (LOCK PASS).
