Releases
========

The repository holds no tags, so a release is named by its commit. Each
release is built from its own commit with the make target of that commit.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Make target
     - Content
     - Release run
   * - 1.0
     - 229d82d
     - ``make release``
     - the filter, both levels signed off
     - runs/release-1.0.rst
   * - 1.1
     - 29fcc9b
     - ``make release-1.1``
     - the MATCHES register, an ECO on the routed top of 1.0
     - runs/release-1.1.rst
   * - 2.0
     - 73e2249
     - ``make release``
     - new base layers of both levels with the function of 1.1 and spare
       cells
     - runs/release-2.0.rst
   * - 2.1
     - not cut (last built at 6372147)
     - ``make release``
     - STATUS[2], result waiting, in metal and vias with the spares of 2.0
       on the routed top of 2.0, with the lane of 2.0
     - runs/release-2.1.rst
   * - not numbered
     - 203e375
     - ``make release``
     - five RTL repairs and STATUS[2] in the RTL, on a new layout of both
       levels (Repaired layout, not yet released)
     - runs/layout-repairs.rst
   * - not numbered
     - 583b17f
     - ``make release``
     - two more RTL repairs (window matching after any number of unmatched
       windows, a header taken as CTRL.run clears), with the top laid out
       again and the lane of 203e375 (Current layout, not yet released)
     - runs/matching-repairs.rst

Rebuilding a release
--------------------

A release is rebuilt in a fresh clone of the repository, at the release's
commit, with an empty build folder and an empty HOME and only the system's
PATH, ``FLOW_HOME`` and ``PDK_ROOT`` set. For release 1.0:

.. code-block:: sh

   git checkout --detach 229d82d
   rm -rf build
   env -i PATH="$PATH" FLOW_HOME="$FLOW_HOME" PDK_ROOT="$PDK_ROOT" \
     HOME="$(mktemp -d)" make release

Release 1.1 is rebuilt the same way at 29fcc9b with ``make release-1.1``,
and release 2.0 at its own commit with ``make release``. Each target runs all
of its steps even when one before fails, and fails at the end if any did.

The lock now holds the specification's limits and the SRAM models. While it
also held release 2.0's RTL, a rebuild of 1.0 or 1.1 from its commit gave
its layouts, views and reports again, but every ``signoff run`` in its
target failed at ``lock``, since ``rtl/`` at 229d82d and 29fcc9b holds
release 1.0's text. Releases 1.0 and 1.1 therefore stand on their recorded
release runs, which passed ``lock`` when they ran: runs/release-1.0.rst and
runs/release-1.1.rst. No rebuild of either has been run against the present
lock.

To rebuild only the layouts and views, without sign-off,
use ``make gds handoff`` at 229d82d and ``make matches-build views-matches``
at 29fcc9b.

With the same tools the released layouts come back byte for byte, as both
release runs found against their working builds. The stage stamps hold the
tools' versions, so another version of a tool redoes every stage, and its
layouts may differ.

Release 1.0
-----------

Release 1.0 of Ferrierite-VIT is commit 229d82d. It holds the RTL frozen at
commit 32b65c3, the layouts lane-2 and top-18, and the hand-off views and
reports that ``make handoff`` writes from them. Since the freeze only the
SRAMs' simulation models have changed (commit 0dd307e), so that read data is
scrambled wherever the macro leaves it undefined. Synthesis and layout read
the macros' Liberty and LEF, so the layouts did not move (runs/function.rst).

Building release 1.0
~~~~~~~~~~~~~~~~~~~~

At 229d82d, with the tools that the README names, the steps are:

.. code-block:: sh

   make gds          # both levels from RTL to GDS, the lane's views for the top
   make handoff      # hand-off views, port budgets and insertion report
   make checks FLAT_SOURCE=views
   make release      # both levels under the release bars, then the views, the own checks and their faults

``make release`` is ``make signoff`` with ``signoff run --release`` at both
levels. Each level writes to its own folder, ``build/signoff/fvit_lane`` and
``build/signoff/fvit_top``. On a clean checkout it takes about two and a half
hours on 15 cores, most of it in the top's sign-off. ``make handoff`` alone
takes about three minutes once ``make gds`` has run.

Hand-off
~~~~~~~~

Every view is written from the routed databases by a script in ``flow/`` or
``scripts/`` that the Makefile names, under ``build/NAME/views/``. The
integration notes describe each one (Hand-off views, Port budgets, Insertion
delay, Flat timing).

.. list-table::
   :header-rows: 1

   * - Deliverable
     - Files
   * - GDS
     - ``fvit_top.gds`` (lanes merged in), ``fvit_lane.gds``
   * - Lane abstract and timing models
     - ``fvit_lane.lef``, ``fvit_lane_SS.lib``, ``fvit_lane_TT.lib``, ``fvit_lane_FF.lib``
   * - Top abstract and timing models
     - ``fvit_top.lef`` (the L as obstructions), ``fvit_top_SS.lib``, ``fvit_top_TT.lib``, ``fvit_top_FF.lib``
   * - Netlists
     - ``NAME.v`` and the power-connected ``NAME_pwr.v`` of each level
   * - Parasitics
     - ``NAME_SS.spef``, ``NAME_TT.spef``, ``NAME_FF.spef`` of each level
   * - Constraints
     - ``NAME.func.sdc`` and ``NAME.shift.sdc`` of each level, written after the clock tree
   * - Per-lane port budgets
     - ``fvit_top/views/budgets/u_laneN.sdc`` and ``u_laneN.shift.sdc``, ``budgets.csv``, ``budgets.rpt``
   * - Flat timing across both levels
     - ``fvit_top/views/flat/MODE_CORNER/worst_paths.rpt`` from ``make checks FLAT_SOURCE=views``
   * - Insertion delay at every lane clock pin and SRAM
     - ``fvit_top/views/insertion.rpt`` and ``insertion.csv``

The sizes of each view in the release run are in runs/release-1.0.rst.

Verdicts
~~~~~~~~

``make release`` on a clean checkout of 229d82d, with an empty build folder
and an empty HOME, gave SIGNOFF PASS at the lane (30 checks) and at the top
(31 checks, ``record`` included), and the project's 49 own checks and their
16 faults passed (runs/release-1.0.rst). Its views equal those of the
working build byte for byte, the SPEF files apart from their date line.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.0
   * - Setup slack, SS, both modes (estimate)
     - 0
     - +12.6 ps lane, +44.5 ps top, +18.5 ps flat
   * - Hold slack, SS and FF, both modes (estimate)
     - 0
     - +3.7 ps lane, +10.0 ps top, +0.8 ps flat
   * - Insertion delay on ``clk`` and on the divided clock
     - 650 ps, 450 ps
     - 535.2 ps, 420.7 ps
   * - Skew within a lane, across lanes and top
     - 60 ps, 120 ps
     - 39.9 ps, 51.6 ps
   * - Static IR drop per rail, both levels (estimate)
     - 3%
     - 1.76% VDD, 2.05% VSS
   * - Power (estimate)
     -
     - 687.2 mW

What the sign-off runs leave unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- DRC. The kit's deck runs on a random draw of windows: 665 of the top's 3,321
  and 44 of the lane's 216 in each run. Two more draws at each level, with seeds 2 and 3, passed too (runs/drc-draws.rst). Windows that no draw reached
  have not been checked, and the report does not name the windows it drew.
- LVS. ASAP7 has no device extraction deck, so LVS traces metal and vias to
  the cells' pins and compares the nets. Devices inside the cells are not
  extracted.
- The lanes at the top. Sign-off times the top with the lanes' Liberty views.
  The project's own flat check times both levels with their netlists and
  SPEF, and its smallest margin is 0.8 ps of hold at SS in the shift mode
  (runs/thin-margins.rst).
- Surviving mutants. Five mutants of sign-off's draw survive at the top and two at
  the lane. For each, runs/function.rst gives the reason no port shows it, and
  ``make check-lane-invariants`` asserts the lane invariant that the reason
  relies on in every bench run. No proof was run, and the survivor at
  ``fvit_acs_array.sv:236`` is never provoked, since it needs a main reset
  that lands on one group of the issue counter.
- Glitch power. Power comes from a simulation without cell delays, so
  glitches are left out.
- SRAM models. The SRAMs' Liberty is typical only. Every SRAM timing figure,
  the lane's slack and the flat slack that runs through an SRAM are estimates,
  and so are power and IR drop, which take each SRAM's power from the
  specification's figures (3 mW per 256x64 or 64x256 macro, 1.5 mW per
  256x32).
- Parasitic corners. The kit's extraction rules hold one process model, so
  the SS, TT and FF SPEF files carry the same RC.
- Thin hold margins. Flat hold at SS is +0.8 ps in the shift mode and +1.9 ps
  in the functional mode, and the lane's own hold is +3.7 ps. The same tools
  rebuild them exactly. A machine whose math library rounds differently could
  move them, and sign-off and the flat check would then fail rather than
  pass (runs/thin-margins.rst).
- Hand-off views. The top's Liberty views cover the functional mode. The
  LEF's ``SIZE`` is the L's bounding box, so a floorplan must leave the notch
  to the chip. The per-lane budget files keep the lane constraints' reference
  (the mean clock arrival), which the sign-off command's SDC procedure computes,
  and they were timed once against flat timing (within 22 ps at SS), not
  signed off.

Release 1.1
-----------

Release 1.1 adds the read-only register MATCHES at 0x038, the number of
results sent on ``res_*`` with the match bit set (doc/interface.rst). Nothing
else that a user sees changes: the top's ports, pins and outline, the lanes'
layouts and views, and every other register are those of release 1.0. The
change is made as the specification's ECO (Verification and sign-off).

- At 29fcc9b the RTL, scripts, constraints and databases of release 1.0 are
  those of 229d82d, so make there rebuilds release 1.0's layouts before the
  ECO.
- ``eco/matches/rtl.patch`` and ``eco/matches/tb.patch`` are applied to a
  copy under ``build/matches/src``. The patched bench adds the ``counters``
  run and checks MATCHES wherever it checks CHUNKS.
- ``eco/matches/eco.tcl`` is one stage on the released top's routed
  database. It copies the changed cones from the patched synthesis, sweeps
  the released cells left driving nothing, places the new cells with every
  released cell locked, joins the new flops to the register block's clock
  branch and the nearest top chain, repairs, and routes only the changed
  nets again (runs/eco-matches.rst).
- ``signoff/fvit_lane_matches.toml`` judges the released lane on the patched
  copy, and ``signoff/fvit_top_matches.toml`` judges the ECO top, with the
  locked limits of the top, a frozen table whose start is release 1.0's
  routed top, and the ECO's own goals: no released cell moved, and at most
  332 cells added.

Building release 1.1
~~~~~~~~~~~~~~~~~~~~

At 29fcc9b:

.. code-block:: sh

   make release-1.1

It rebuilds release 1.0's layouts and views (``make gds views``), applies the
patch, synthesizes the patched top, runs the ECO stage and checks its frozen
table against ``signoff/fvit_top_matches.frozen.toml``, then runs
``signoff run --release`` on the lane's and the top's ECO configurations, in
that order, the project's own checks on the ECO top with their faults, and
writes the hand-off views of 1.1 under ``build/matches/fvit_top/views/``.
``make signoff-matches`` runs the same steps without the release bars.

Hand-off
~~~~~~~~

The top's views of 1.1 are the same kinds of file as those of 1.0, written by
the same scripts from the ECO's database. The lanes' views are release 1.0's.
The top's LEF abstract of 1.1 equals 1.0's apart from its header: the same
outline, 410 pins in the same places and the same obstructions
(``build/matches/fvit_top/views/lef_compare.txt``).

Verdicts
~~~~~~~~

``make release-1.1`` on a clean checkout of 29fcc9b, with an empty build
folder and an empty HOME, took 78 minutes on 15 cores. It gave SIGNOFF PASS
for the lane on the patched copy (30 checks) and for the ECO top (32 checks,
``frozen``, ``levels``, ``goals`` and ``record`` included). The own checks on
the ECO top passed, and each of their faults made its check fail
(runs/release-1.1.rst). The clean build's layouts equal those of the working
build byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.1
   * - Released cells moved, cells added
     - 0, 332
     - 0, 318 (172 removed)
   * - Setup slack, SS, both modes (estimate)
     - 0
     - +12.6 ps lane, +24.1 ps top, +18.5 ps flat
   * - Hold slack, SS and FF, both modes (estimate)
     - 0
     - +3.7 ps lane, +10.0 ps top, +0.8 ps flat
   * - Insertion delay on ``clk`` and on the divided clock
     - 650 ps, 450 ps
     - 535.2 ps, 421.0 ps
   * - Skew within a lane, across lanes and top
     - 60 ps, 120 ps
     - 39.9 ps, 51.6 ps
   * - Static IR drop per rail, both levels (estimate)
     - 3%
     - 1.76% VDD, 2.05% VSS
   * - Power (estimate)
     -
     - 687.1 mW

What release 1.1 leaves unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Everything that release 1.0 leaves unchecked holds for 1.1 too. Besides:

- The floorplan check's rule that the top chains differ by at most one flop
  is not run on the ECO's layout, whose chain 4 is 33 flops longer.
- No per-lane port budget or insertion report is written for 1.1. The lanes
  and their links are those of 1.0, and the insertion and skew check covers
  every clock pin of the ECO top, the 33 added flops included.
- The bench checks the exact edge rule of a counter read for CHUNKS and
  MATCHES only. For the other counters the interface specification's bound
  comes from reading the RTL. The 32-bit wrap of MATCHES is not reached in
  simulation.
- Sign-off's mutant draw put no mutant in the new logic. Seven hand-made
  faults of the new counter (an edge early or late, counting every result,
  the wrong reset, a write answered OKAY, no carry) were each caught by the
  patched bench, but they are not kept as sign-off faults.
- The figures of runs/signoff.csv for both ECO configurations come from
  partial ``--record`` runs on the working build, not from whole runs.

A fault of release 1.0's own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Until commit 29fcc9b, ``make check-faults`` wrote the flat worst-path reports
of its damaged netlists over ``build/fvit_top/views/flat/func_SS`` and
``func_FF``, after ``make handoff`` had written them. So a ``make signoff``
or ``make release`` of 229d82d leaves those two reports from a fault run. The
layouts, views and verdicts are not affected. ``make checks
FLAT_SOURCE=views`` on a build of 229d82d writes the correct reports.

Release 2.0
-----------

Release 2.0 is commit 73e2249, cut by ``make release`` on a clean checkout
of it (runs/release-2.0.rst). It is a new layout of both levels for the SoC's next set of base
layers. It has the function of release 1.1 and spare cells at both levels, so
that a later fix can be made in metal alone (integration notes, Metal-only
changes). ``rtl/`` and ``tb/`` equal release 1.1's patched copy exactly
(commit 6c6ea0f), and the bench keeps every test of 1.1. The ports, pins and
pin order, the registers, the outlines, the floorplan, the clock plan and
every target are those of release 1.0, and the lane's LEF abstract keeps
release 1.0's pins, pin order and outline. Against release 1.1 the layout
changes in three ways:

- Each lane has 23 spare groups of 15 cells and the top 25. The floorplan
  script places them at fixed points before global placement, and every
  register lies within 20 um of a group (the specification, Release 2.0).
- The timing ECO stage of both levels also repairs hold on the port paths at
  SS, against the clock reference of flat timing, with about 5 ps of margin
  in both modes (the specification, Link budget, Port hold at SS).
- The MATCHES logic is synthesized and placed with the rest of the top
  instead of being added to a routed database.

The 1.1 ECO's patch, stage and sign-off configurations are not part of
release 2.0's make, CI or sign-off, so release 1.1 is built only from
29fcc9b. Its run records stay under ``runs/``.

Building release 2.0
~~~~~~~~~~~~~~~~~~~~

At its commit, as under Rebuilding a release:

.. code-block:: sh

   make release

``make release`` is ``make signoff`` with ``signoff run --release`` at both
levels. It builds both levels from RTL to GDS with their spare groups, runs
sign-off on ``signoff/fvit_lane.toml`` and then ``signoff/fvit_top.toml``,
writes the hand-off views and reports, runs the project's own checks on the
hand-off netlists and SPEF, the spare check among them, and plants the faults
that each own check must catch. ``make signoff`` runs the same steps without
the release bars. At 73e2249 itself, ``make``, CI and ``make signoff`` build
release 2.0 alone.

Hand-off
~~~~~~~~

The views of 2.0 are the same kinds of file as those of 1.0 (Release 1.0,
Hand-off), written by the same scripts from the 2.0 databases under
``build/NAME/views/``: GDS, LEF, Liberty at SS, TT and FF (the top's also in
the shift mode), netlists, SPEF and SDC of each level, the per-lane port budgets, the insertion report at every
lane clock pin and SRAM, and the flat timing reports.

The lane's LEF abstract must keep release 1.0's pins, pin order and outline,
so that a chip floorplan made for 1.0 takes it as it is. No built view is kept
in the repository, so ``make lef-compare``, part of ``make handoff``, exports
229d82d into ``build/release-1.0``, builds release 1.0's lane LEF there with
that commit's own make (layout only, no sign-off), and compares the two. It
fails on a change of pins, pin order along an edge, pin shapes or layers, or
outline, and lists every other change (obstructions, header) in
``build/fvit_lane/views/lef_compare.txt``.

The release run of 73e2249 found 0 changes of pins, pin order or outline, and
0 other changes, against release 1.0's lane LEF.

Release run
~~~~~~~~~~~

``make release`` on a clean clone of 73e2249, with an empty build folder and
an empty HOME, gave SIGNOFF PASS for the lane (30 checks) and the top (31
checks, ``lock``, ``levels`` and ``record`` among them), wrote the hand-off,
and passed the own checks and their faults in 85 minutes
(runs/release-2.0.rst). Release 2.0 is signed off on that run.

Release 2.1
-----------

Release 2.1 was not cut. It added STATUS[2], result waiting, in metal and
vias alone with release 2.0's spare cells, on release 2.0's routed top and
with release 2.0's lane. Its release run at fd92c3a passed every sign-off
run but missed one own-check fault, since mended (runs/release-2.1.rst), and
STATUS[2] then moved into the RTL together with the repairs that followed, so
the ECO is no longer built. Its patches, stage, checks and sign-off
configurations stay in the tree (``eco/status/``, ``eco/status.mk``,
``eco/status-checks.mk``, ``signoff/fvit_lane_status.toml``,
``signoff/fvit_top_status.toml``) and run at commit 6372147, the last that
builds it.

The fix used ``spare_10_flop1`` and ``spare_10_oai22`` and moved one
released pin, ``_10531_/B2``. It changed masks M1 to M6 and V1 to V5
(the integration notes, Metal-only changes).

Building the 2.1 ECO
~~~~~~~~~~~~~~~~~~~~

At commit 6372147, as under Rebuilding a release, ``make release`` runs
every step of release 2.0 and then, in this order, ``signoff run --release``
on ``fvit_lane_status`` and ``fvit_top_status``, the hand-off of the ECO top
(``make handoff-status``: its views under ``build/status/fvit_top/views/``,
their comparison with release 2.0's, the masks that changed and the DRC
windows of the changed nets), and the own checks of the ECO with their
faults (``make signoff-status-checks``). ``make status-eco`` builds the ECO
alone.

Repaired layout, not yet released
---------------------------------

Commit 203e375 holds a new layout of both levels, signed off by ``make
release`` on a clean checkout (runs/layout-repairs.rst: SIGNOFF PASS for
the lane with 30 checks and the top with 31, and every hand-off and own
check with its faults, in 80 minutes). It is not cut as a numbered release. It repairs five defects of release 2.0's RTL (the
register port's address decode, a write at an AXI reset, the empty bit of
an error result, window matching after a stray window, and a MODEL_DATA
write at a main reset), holds STATUS[2] in the RTL, and lays both levels out
anew with release 2.0's scripts and three changes to them: the lane's pins
come from a table of release 1.0's places, the spare reach is kept after the
clock tree stage, and the top's output setup is repaired against the lanes'
clock (runs/layout-repairs.rst). Its base layers differ from release 2.0's
at both levels, so it does not follow release 2.0 in metal.

It is built like release 2.0, at its commit with ``make release``, and hands
off the same views (Release 2.0, Hand-off). The lane's LEF again equals
release 1.0's in pins, pin order, pin shapes and outline.

Current layout, not yet released
--------------------------------

Commit 583b17f repairs two more defects of the top's RTL: window matching,
where three or more windows that matched no chunk could again turn every
later chunk into an error result, and a header taken as a write cleared
CTRL.run, which stayed inside until run was set again (runs/matching-repairs.rst).
The lane's RTL and layout are those of commit 203e375 (lane-6, whose DEF the
rebuild reproduced byte for byte), and the top was laid out again by the
same scripts (top-26). ``make release`` on a clean checkout of it gave
SIGNOFF PASS for the lane with 30 checks and the top with 31, and every
hand-off and own check with its faults, in 92 minutes. It is not cut as a
numbered release, and it is built and hands off its views in the same way
as commit 203e375.
