Pipit-VCL hand-off package
==========================

The accelerator places ``vector_cluster`` four times as a hard macro, and each
cluster holds four copies of the hardened ``vector_unit``. The hand-off package
gives the chip team both levels as routed: the cluster to place, time and
stream in, and the unit that the cluster's netlist, parasitics and GDS refer
to. Ports, clocks and budgets are described in *Pipit-VCL integration notes*,
and the package carries the views that those notes list.

The package of release 2.2 carries the unit as built from the sources of
release 2.0, which hold ECO 1 of release 1.2 and the spare cells of both
levels, and the cluster as ECO 3 on ECO 2 on release 2.0's cluster: the same
cells in the same places, fill included, with sixteen spare gates and a few
existing nets wired in metal (``eco/eco2`` and ``eco/eco3``, *Pipit-VCL
plan*, ECO 2 and ECO 3 on the spares).

Building the package
--------------------

``make THREADS=4 handoff`` builds both levels to GDS if they are not built
yet, fills ``build/handoff`` and then checks the package from its own files.
Every session of the package runs on one thread, ``THREADS`` side by side.
On four threads the package of release 1.1 took 10 minutes after the levels
were routed, and its checks 13 minutes (Results).

Each level's files come from its build folder, ``build/vector_unit`` and
``build/vector_cluster_eco3`` (``handoff_build_LEVEL`` in ``mk/handoff.mk``;
``HANDOFF_CLUSTER_BUILD=build/vector_cluster`` packages release 2.0's
cluster again): the
GDS, netlist, parasitics, abstract and ``func`` views are copied from there,
and the package's own sessions read the level's final DEF and parasitics. A
later ECO names its own cluster build folder, origin and patches there, as
release 1.2 did for ECO 1. The package keeps the build folder of each level
in ``build/handoff_work``, and every file of a level is made again when its
folder changes.

The package is meant to leave the project only from committed sources. The
manifest step therefore fails when tracked files differ from the commit.
``HANDOFF_ALLOW_CHANGES=1`` builds a trial package anyway, and its manifest
then names the changed files.

Contents
--------

Each level has a folder of its own, ``build/handoff/LEVEL``, and
``build/handoff/manifest.txt`` lists every file.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL.gds``
     - routed and filled layout; the cluster's contains the unit's GDS in its four ``vector_unit`` instances
   * - ``LEVEL.v``
     - netlist as routed, scan chains stitched
   * - ``LEVEL_CORNER.spef``
     - parasitics extracted from the final layout, for ``ss``, ``ff`` and ``tt``
   * - ``LEVEL.lef``
     - abstract
   * - ``LEVEL_MODE_CORNER.lib``
     - timing model of ``func``, ``shift`` and ``capture`` for ``ss``, ``ff`` and ``tt``; in ``func`` the layout flow's view, renamed
   * - ``LEVEL_MODE_CORNER.sdc``
     - constraints of ``func``, ``shift`` and ``capture`` at each corner, as the routed level was timed

The manifest gives the commit and, for each level, its origin and build
folder: ``vector_cluster ECO 3 on release 2.1, which is ECO 2 on release
2.0, built in build/vector_cluster_eco3`` with both ECOs' patches and spare
lists, and
``vector_unit release 2.0, built in build/vector_unit``. For each file it
gives its mode where it has one, its size, its SHA-256, the step and the log
of the session that made it, the time of that log, the key of the layout
stage that the file comes from and what the view leaves out. The package's
own sessions read the final layout, so their key is that of the final stage.
It also records where the cluster's GDS places the four unit copies.

The manifest step fails in these cases:

- a copied file differs from the flow's file in the level's build folder
- the log of a package session names another DEF than the level's final DEF
  in that folder, or the DEF or the corner's parasitics are newer than the
  log, as when a level is built again during a package build
- the cluster's GDS does not place exactly four unit copies, or the unit
  cell is empty
- tracked files outside ``runs/`` differ from the commit, or a patch of an
  ECO is not tracked, unless ``HANDOFF_ALLOW_CHANGES`` is set. The run
  records in ``runs/`` are no input of any build, and a release run renews
  ``runs/signoff.csv`` before the package is made.

Constraints
-----------

The project's constraints serve every mode through ``SIGNOFF_MODE``, and their
port delays count from the mean clock arrival of the registers, which exists
only once the tree is built. The package therefore carries constraints as they
were read on the routed layout. Each file comes from an OpenROAD session of its
own that reads the final DEF on the abstracts, one corner's libraries and
parasitics, and both constraint files of the level in one mode with the tree
propagated, as sign-off's timing reads them. ``write_sdc`` then fixes each port
delay to a reference pin, the register nearest the mean arrival. That pin can
differ between corners, so there is one file for each mode and corner. The
driving cells and loads of the constraints are kept, since the level was timed
with them.

A written file is held to the slack it was written with: the model session of
the package check reads it on the cluster's netlist, and must find the same
worst setup and hold slack as the session that wrote it. The figures are
rounded to 0.1 ps, so they may differ by 0.05 ps at most.

Timing models in the test modes
-------------------------------

The layout flow writes each level's timing model in ``func`` alone, and the
chip times the stitched scan chains in ``shift`` and ``capture``. The package
therefore writes both test modes itself, the way the flow writes its views.
Each model comes from a session of the router of its own on one thread, with
one corner loaded, since the router's model writer also writes the flow's
views. It reads the final DEF on the abstracts, that corner's
libraries and parasitics, and ``constraints/LEVEL.sdc`` in the mode with the
tree propagated, and then writes the model. The model sessions and the
constraints sessions load the layout and constraints with the same script
(``scripts/load_layout.tcl``). The driving cells of
``constraints/LEVEL.drive.sdc`` stay out, since the model writer would count
them into every arc. The cluster's sessions link the unit's model of the same
mode and corner from the package.

The ``func`` models are the flow's views. The package copies them with the
mode added to the file name and to the library name, and the manifest names
them as the flow's views and fails if anything else differs.

The kit's clock gates (``ICGx*``) give their arc from CLK to GCLK a ``when``
condition on ENA and SE. With ``scan_en`` held at 1 in shift, OpenSTA passes no
edge through that arc, and every register behind a gate goes unclocked.

- Every session of the package that writes or compares timing links copies
  of the sequential libraries whose open-gate arc has no condition
  (``scripts/icg_arcs.py``), as the levels' sign-off does. ``scan_en`` stays
  held at 1 in shift.
- The copies are linked in ``func`` as well, so that all modes read the same
  libraries. They do not change ``func``. The written ``func`` and ``capture``
  constraints, their worst slacks and the ``func`` sessions of the package
  check came out as in the release package, which was built on the kit's own
  files.
  The only change is the order of two derate lines in the unit's ``func``
  and ``capture`` constraints at SS.
- A session in shift fails when a scan input has no hold check. This holds
  for the model writer and for both sides of the package check, as for flat
  timing.

In a trial session on the kit's own files, the unit's shift model at SS had
clock arcs at 3 of its 301 clocked outputs. On the copies the models hold the
arcs below, at every corner. The router writes the supply pins as power and
ground pins with the corner's voltage, and a session fails if either is
missing.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Inputs with a setup check
     - Outputs with a clock arc
     - Outputs with a combinational arc
   * - ``vector_unit``
     - ``func``
     - 661
     - 301
     - 0
   * - ``vector_unit``
     - ``shift``, ``capture``
     - 661
     - 301
     - 0
   * - ``vector_cluster``
     - ``func``
     - 388
     - 562
     - 7
   * - ``vector_cluster``
     - ``shift``, ``capture``
     - 564
     - 562
     - 7

The cluster's test modes also check its 176 scan inputs, which ``func`` holds
at 0. Both test modes run ``clk`` at 10 ns with ``test_mode`` at 1, and the
kit's scan flops keep setup and hold checks on D and on SI that do not depend
on SE, so each mode times both inputs of every scan flop. The shift and
capture models of a level therefore differ only in a few table values, by at
most 0.2 ps in the unit and 10.0 ps in the cluster.

The timer's own model writer (``write_timing_model`` in ``sta`` or
OpenROAD) was tried first and is not used. It tabulates each clock-to-output
arc against load alone, at one clock slew, and its unit models came out up
to 34 ps later than flat timing in setup and 49 ps in hold at the outputs of
the units (Results).

What the views leave out
------------------------

- The SRAMs (``fakeram_256x64``, ``fakeregfile_64x64``) and the kernel buffers
  (``fakeram7_256x256``) have no layout in the kit and stay empty cells in
  both GDS files. Their timing views are typical only and carry a 10% derate,
  so timing through an SRAM is an estimate.
- The GDS has no metal fill. Pins are on datatype 251 with labels on
  datatype 2.
- The netlists leave out taps and fillers.
- The kit has one set of extraction rules, so the three corners' parasitics
  hold the same values. The cluster's parasitics end at the pins of the units
  and SRAMs.
- The abstracts block every layer that the level uses over its whole outline,
  M1 to M9 for the cluster, so nothing is routed over a cluster and its
  supply is reached on the M9 straps. The pins carry no antenna data. Both
  abstracts state ``SYMMETRY X Y``.
- The ``func`` models are written with ``scan_en`` and ``test_mode`` at 0,
  and the cluster's warn that the scan inputs, held at 0 in ``func``, are
  tied. The model writer leaves out exceptions with ``-through`` or ``-to``
  in every mode.
- The shift and capture models rest on the clock-gate copies of the kit's
  sequential libraries, whose open-gate arc has no condition on ENA and SE.

Package checks
--------------

Each check reads only ``build/handoff``, and ``make handoff-checks`` runs them
again on a built package. ``make check-handoff-cases`` shows each failing on
its bad input in ``tests/cases``.

.. list-table::
   :header-rows: 1

   * - Check
     - What it compares
     - Fails when
   * - ``check-handoff-timing``
     - the cluster's netlist on the unit's timing model of the same mode against the cluster and unit netlists with both levels' parasitics, each mode and corner, on the package's cluster constraints
     - a worst slack or an endpoint's slack differs by more than 10 ps, the constraints do not reproduce their own slack, a scan input has no hold check in shift, a file is missing or holds a line the check cannot read, or a side times no endpoint
   * - ``check-handoff-pins-vector_unit``, ``check-handoff-pins-vector_cluster``
     - every pin shape of the LEF against the same level's GDS
     - a shape does not lie wholly on GDS shapes of its layer and net, a pin has no label of its name on such a shape, or a GDS pin is missing from the LEF

Flat timing reads the units' own SRAM derate, which the model carries in its
arcs. Both sessions link the clock-gate copies of the sequential libraries and
keep ``scan_en`` held at 1 in shift. Both sessions read the same written constraints, so that their port
delays count from the same reference pin, and the difference is that of the
model alone. Only endpoints that both sessions time are compared: the
cluster's registers and outputs. The units' internal registers are timed by
the flat session alone, and they can set its worst slack.

The tolerance of 10 ps follows from what a timing model is. On the model a
path differs from flat only in the part inside a unit, which the model gives
as a table in input slew and load. The unit's clock-to-output arcs at the slow
corner are 343 to 438 ps at the smallest slew and load, and an interpolation
error of 2% on such an arc is 7 to 9 ps. The shift and capture models have
the same tables. The known faults of a written model
are several times larger: driving cells of the constraints counted into every
arc, or a fast view written with the slow corner loaded.

The pin check finds the net of a GDS shape by the net name that the GDS
carries as property 1 on every shape, and reads only the level's own top
cell, where its pins are drawn.

Results
-------

Release 2.2 package
~~~~~~~~~~~~~~~~~~~

The release run of release 2.2 (``runs/release_6.rst``) built the package
with ``make handoff THREADS=3`` in a clean clone of ``6ed6836``, after
``make signoff`` and beside the cluster's release bars, in 21 minutes. The
package has 48 files and the manifest (686 MB), and its GDS files carry the
hashes of the release run. Both pin checks pass with the pins and shapes of
release 2.0, since the ECOs changed no pin. The timing check passes in every
mode and corner: the model and flat timing give the same worst slack at their
common endpoints, and agree within 2.6 ps in setup and 2.4 ps in hold at
every common endpoint.

Release 2.0 package
~~~~~~~~~~~~~~~~~~~

The release run of release 2.0 (``runs/release_4.rst``) built the package
with ``make handoff THREADS=3`` in a clean clone of ``6c115a4``, after
``make signoff`` and beside the cluster's release bars: 10 minutes for the
package and 11 for its checks. The manifest names the commit with the
sources as committed, and both levels as ``release 2.0``. The package has 48
files (685 MB), and its GDS files carry the hashes of the release run. Both
pin checks pass, 967 pins with 1,027 shapes on the unit and 1,150 pins with
1,208 shapes on the cluster, as before, since the spares changed no pin. The
timing check passes in every mode and corner; the model and flat timing give
the same worst slack at their common endpoints, and agree within 2.7 ps in
setup and 2.4 ps in hold at every common endpoint.

.. code-block:: text

   PASS  check-handoff-pins-vector_unit LEF pins against GDS (vector_unit): 967 pins, 1027 shapes ..., 0 faults
   PASS  check-handoff-pins-vector_cluster LEF pins against GDS (vector_cluster): 1150 pins, 1208 shapes ..., 0 faults
   PASS  check-handoff-timing         model against flat timing (vector_cluster on vector_unit's model): 9 modes and corners, slack in ps, model less flat within 10.0 ps
   3 of 3 checks passed

ECO 1 package
~~~~~~~~~~~~~

The release run of release 1.2 (``runs/release_3.rst``) built the package
of ECO 1 with ``make handoff THREADS=3`` in a clean clone of ``42241a8``, in
47 minutes beside other runs. The manifest names the commit with the sources
as committed, the cluster ``ECO 1 on release 1.1`` with the three patches of
``eco/eco1`` applied, and the unit ``release 1.1``. The package has 48 files
(685 MB). Both pin checks pass, 967 pins with 1,027 shapes on the unit and
1,150 pins with 1,208 shapes on the cluster. In shift, every scan input of
the cluster has a hold check, on the model and flat, four more than in
release 1.1. The timing check passes in every mode and corner, and the model
and flat agree within 3.6 ps at every common endpoint. Two earlier builds of
the working tree gave the same figures.

The summary of the release run:

.. code-block:: text

   PASS  check-handoff-pins-vector_unit LEF pins against GDS (vector_unit): 967 pins, 1027 shapes ..., 0 faults
   PASS  check-handoff-pins-vector_cluster LEF pins against GDS (vector_cluster): 1150 pins, 1208 shapes ..., 0 faults
   PASS  check-handoff-timing         model against flat timing (vector_cluster on vector_unit's model): 9 modes and corners, slack in ps, model less flat within 10.0 ps
   3 of 3 checks passed

Slack is in ps, as in the table of the test-mode models below.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Common endpoints, setup/hold
     - Setup, model and flat
     - Largest setup difference at an endpoint
     - Hold, model and flat
     - Largest hold difference at an endpoint
   * - func
     - ss
     - 19,346/19,286
     - 67.5
     - -3.6
     - 27.1
     - +2.3
   * - func
     - ff
     - 19,346/19,286
     - 202.7
     - -1.4
     - 9.5
     - -1.6
   * - func
     - tt
     - 19,346/19,286
     - 158.5
     - -2.3
     - 17.6
     - +1.6
   * - shift
     - ss
     - 19,380/19,380
     - 2976.8
     - -3.6
     - 25.9
     - +2.3
   * - shift
     - ff
     - 19,380/19,380
     - 3463.3
     - -1.4
     - 5.8
     - -1.6
   * - shift
     - tt
     - 19,380/19,380
     - 3301.9
     - -2.3
     - 16.7
     - +1.6
   * - capture
     - ss
     - 19,380/19,380
     - 2976.8
     - -3.6
     - 25.9
     - +2.3
   * - capture
     - ff
     - 19,380/19,380
     - 3463.3
     - -1.4
     - 5.8
     - -1.6
   * - capture
     - tt
     - 19,380/19,380
     - 3301.9
     - -2.3
     - 16.7
     - +1.6

Against release 1.1 the cluster has 8 more common endpoints in setup in
every mode, and 6 more in hold in ``func`` and 8 more in the test modes. The
largest differences at an endpoint are those of release 1.1. The worst setup
slack at SS falls from 68.5 to 67.5 ps in ``func``, and from 3109.3 to
2976.8 ps in shift and capture, where it now lies at
``u_dma.u_read.error``. The unit's own figures, which flat timing gives over
every endpoint, are unchanged (34.8 ps setup at SS, 6.5 ps hold at FF).

``make check-handoff-cases`` still ends with "every package check failed on
its bad input". The manifest's new faults were each seen once. An untracked
patch and a session whose log names the DEF of another build folder were
refused on a trial package of the unit, given the ECO's folder, and the
cluster's sessions of the first package were refused as older than the
ECO's DEF and parasitics after the rebuild above.

The shared layout loading of the model and constraints sessions
(``scripts/load_layout.tcl``) writes the same files as the two scripts did
before: the unit's shift model and shift constraints at SS came out byte for
byte the same.

Test-mode models
~~~~~~~~~~~~~~~~

We built the package with the test-mode models written by the router at
commit ``5465428``, from the routed levels of the release run
(``runs/release_1.rst``), whose DEF, parasitics and views the build folder
still held. The run was ``make handoff-package`` and then ``make
handoff-checks``, with ``HANDOFF_ALLOW_CHANGES=1`` and with the package, its
work folder, the library copies and the check cases in folders of their own.
The package has 48 files (684 MB). Other runs shared the machine.

- The 12 models and the 9 constraints files of the cluster that rest on them
  were written in 4 minutes on four threads. The checks took 17 minutes on
  four threads.
- Both pin checks pass as before, 967 pins with 1,027 shapes on the unit and
  1,150 pins with 1,208 shapes on the cluster.
- The written constraints reproduce the slack of their sessions in every mode
  and corner.
- In shift, all 9,115 scan inputs of the cluster on the model and all 45,855
  of the flat cluster have a hold check.
- The timing check passes in every mode and corner. The model and flat agree
  within 3.6 ps at every common endpoint.

Slack is in ps. The worst slack over the endpoints that both time is the same
on the model and flat to 0.1 ps, and the difference is model less flat at
one endpoint.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Common endpoints, setup/hold
     - Setup, model and flat
     - Largest setup difference at an endpoint
     - Hold, model and flat
     - Largest hold difference at an endpoint
   * - func
     - ss
     - 19,338/19,280
     - 68.5
     - -3.6
     - 27.1
     - +2.3
   * - func
     - ff
     - 19,338/19,280
     - 203.8
     - -1.4
     - 9.5
     - -1.6
   * - func
     - tt
     - 19,338/19,280
     - 159.0
     - -2.3
     - 17.7
     - +1.6
   * - shift
     - ss
     - 19,372/19,372
     - 3109.3
     - -3.6
     - 25.6
     - +2.3
   * - shift
     - ff
     - 19,372/19,372
     - 3511.3
     - -1.4
     - 7.6
     - -1.6
   * - shift
     - tt
     - 19,372/19,372
     - 3376.1
     - -2.3
     - 16.6
     - +1.6
   * - capture
     - ss
     - 19,372/19,372
     - 3109.3
     - -3.6
     - 25.6
     - +2.3
   * - capture
     - ff
     - 19,372/19,372
     - 3511.3
     - -1.4
     - 7.6
     - -1.6
   * - capture
     - tt
     - 19,372/19,372
     - 3376.1
     - -2.3
     - 16.6
     - +1.6

In ``func`` the check gives the figures of the release package below, and
its model and flat sessions wrote the same files, byte for byte, on the
clock-gate copies as on the kit's own libraries. Shift gives the figures of
capture, as sign-off does. Flat timing with ``scan_en`` held times 95,640
endpoints, where the release package's shift check with ``scan_en`` free
timed 141,900. The difference, 46,260, is exactly the scan enable pins of the
flops and clock gates, which a constant ``scan_en`` leaves untimed.

The first build, at ``7aadbeb``, wrote the test-mode models with the timer's
own writer, and the check failed in shift and capture.

- At SS, 1,164 endpoints differed by more than 10 ps in setup and 1,203 in
  hold, all reached from a unit's output: the link registers that take the
  units' read data, status and handshakes, and 140 of the cluster's scan
  outputs. Every other common endpoint agreed within 1 ps.
- The model's arrival was later than flat at every one of them, by up to
  34 ps in setup and 49 ps in hold at SS, so the model was optimistic in
  hold. Flat hold slack at these endpoints is at least 73 ps at SS and 28 ps
  at FF.
- That writer gives each clock-to-output arc one table in load alone. In the
  unit's shift model at SS the arc from ``clk`` to ``dma_rd_data[78]`` starts
  at 432.6 ps, where the router's model, which indexes the arc by clock slew
  and load, starts at 367.9 ps at the smallest slew. A unit's clock arrives
  with about 9 ps of slew.

Release packages
~~~~~~~~~~~~~~~~

The package of release 1.1 was built by ``make handoff THREADS=4`` in the
clean clone of its release run (``runs/release_2.rst``), at commit
``de481f1``, from the databases that were signed off there: 48 files,
684 MB, in 10 minutes, and its checks took 13. All three checks pass, and
the timing check gives the figures of the table above in every mode and
corner, line for line.

The package of release 1.0 was built in the same way in the clone of its
release run (``runs/release_1.rst``), at commit ``b986d01``: 36 files,
651 MB, with ``func`` models only. All three package checks passed, the
test modes then on the ``func`` models with ``scan_en`` free. The pin checks find 967 pins with 1,027 shapes on the unit and
1,150 pins with 1,208 shapes on the cluster, with no fault. The written
constraints gave the slack of their sessions in every mode and corner. Slack
is in ps. The model and flat columns are the worst slack over the endpoints
that both time, "flat, all" is flat timing's worst over every endpoint, and
the last column of each kind is the largest difference, model less flat, at
one endpoint.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Endpoints timed, model/flat
     - Setup, model
     - Setup, flat
     - Setup, flat, all
     - Worst setup difference at an endpoint
     - Hold, model
     - Hold, flat
     - Hold, flat, all
     - Worst hold difference at an endpoint
   * - func
     - ss
     - 21,842/95,466
     - 68.5
     - 68.5
     - 34.8
     - -3.6
     - 27.1
     - 27.1
     - 26.0
     - +2.3
   * - func
     - ff
     - 21,842/95,466
     - 203.8
     - 203.8
     - 203.8
     - -1.4
     - 9.5
     - 9.5
     - 6.5
     - -1.6
   * - func
     - tt
     - 21,842/95,466
     - 159.0
     - 159.0
     - 159.0
     - -2.3
     - 17.7
     - 17.7
     - 16.0
     - +1.6
   * - shift
     - ss
     - 31,180/141,900
     - 2193.7
     - 2193.8
     - 1985.9
     - -3.6
     - 25.6
     - 25.6
     - 25.6
     - +2.3
   * - shift
     - ff
     - 31,180/141,900
     - 3121.1
     - 3121.2
     - 2985.2
     - -1.4
     - 7.6
     - 7.6
     - 6.5
     - -1.6
   * - shift
     - tt
     - 31,180/141,900
     - 2795.5
     - 2795.7
     - 2631.3
     - -2.3
     - 16.6
     - 16.6
     - 16.0
     - +1.6
   * - capture
     - ss
     - 22,016/95,640
     - 3109.3
     - 3109.3
     - 3109.3
     - -3.6
     - 25.6
     - 25.6
     - 25.6
     - +2.3
   * - capture
     - ff
     - 22,016/95,640
     - 3511.3
     - 3511.3
     - 3511.3
     - -1.4
     - 7.6
     - 7.6
     - 6.5
     - -1.6
   * - capture
     - tt
     - 22,016/95,640
     - 3376.1
     - 3376.1
     - 3376.1
     - -2.3
     - 16.6
     - 16.6
     - 16.0
     - +1.6

The model is within 3.6 ps of flat at every common endpoint, and within
0.1 ps in worst slack over the common endpoints. Flat timing's own worst
setup at SS (+34.8 ps) and worst hold at FF (+6.5 ps) lie inside a unit,
where the model does not look and the unit's own sign-off judges them.
Shift was then timed with ``scan_en`` free on both sides, on the ``func``
models of the units, since with ``scan_en`` at 1 the timer passed no clock
edge through a clock gate of the kit's own libraries.

Against sign-off
----------------

On the first package, before the release layouts, sign-off's slack check of
the cluster (``signoff run signoff/vector_cluster.toml --only slack --out
build/signoff/handoff_slack_cluster``) extracted its own parasitics and passed
54 of 54 items. It was not repeated on the release package. Its worst slacks are compared below with those of the
sessions that wrote the package's constraints, which read the flow's
parasitics. Slack is in ps.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, sign-off
     - Setup, package
     - Hold, sign-off
     - Hold, package
   * - func
     - ss
     - 26.7
     - 22.7
     - 31.9
     - 30.2
   * - func
     - ff
     - 192.0
     - 191.3
     - 8.5
     - 7.8
   * - func
     - tt
     - 138.9
     - 137.9
     - 18.2
     - 17.6
   * - shift
     - ss
     - 3064.2
     - 3034.5
     - 27.4
     - 30.1
   * - shift
     - ff
     - 3518.7
     - 3514.1
     - 4.5
     - 5.8
   * - shift
     - tt
     - 3367.1
     - 3352.7
     - 13.8
     - 15.7
   * - capture
     - ss
     - 3064.2
     - 3028.3
     - 27.4
     - 30.1
   * - capture
     - ff
     - 3518.7
     - 3511.2
     - 4.5
     - 5.8
   * - capture
     - tt
     - 3367.1
     - 3349.6
     - 13.8
     - 15.7

In ``func`` the two agree within 4 ps. In the test modes setup differs by up
to 36 ps on slack of 3 ns, and sign-off gives ``shift`` and ``capture`` the
same figures where the package's sessions do not. Sign-off therefore times
other paths in the test modes, most likely those of the gated registers. Its
written constraints
(``timing/MODE/CORNER/effective.sdc``) also name other reference pins: in
``func`` at SS, ``u_dma.u_write.u_buffer.g_entry[2].entry[116]`` for ``clk``
and ``u_apb_registers.prdata[5]`` for ``pclk``, where the package names
``u_link1.dma_read_data[223]`` and ``u_apb_registers.prdata[1]``. On the
package's parasitics the mean clock arrival of each pair differs by 0.4 ps
(``clk``) and 0.5 ps (``pclk``), so the port delays of the two files differ by
less than 1 ps.

With the clock-gate copies, the package's constraints sessions give shift
the figures of capture at every corner, as sign-off does (Results, test-mode
models). The gated registers were therefore what set the package's shift
apart from its capture. The ``shift`` rows of this table predate the copies,
and the difference to sign-off that ``capture`` shows as well is not
explained.

Open points
-----------

- The checks at the unit's inputs in the models are not compared with flat
  timing, since flat timing has no endpoint at a unit's input.
- A chip that times shift with the kit's own clock-gate libraries leaves the
  gated registers unclocked, as the package's sessions did before. It needs
  copies like ours, or a timer that passes the edge with the test enable
  held.
- Sign-off extracts its own parasitics, and the package carries the flow's, so
  the package's constraints are exactly those of its own sessions and may name
  other reference pins than sign-off's (see above).
- The unit's constraints were not compared with a sign-off run of the unit.
- The manifest names each file's log in the build folder, and the logs are not
  part of the package.
- The manifest judges by the files' dates whether a level's layout changed
  after a session of the package, so an ECO that is built again to the same
  files also makes the cluster's sessions stale.
