Release 1.0: make release on a clean checkout
=============================================

Release 1.0 is commit 229d82d. We cloned it into an
empty folder, pointed ``build/`` at an empty folder, and ran ``make release``
with an empty HOME and only the system's PATH, ``FLOW_HOME`` and
``PDK_ROOT`` set. ``make release`` is ``make signoff`` with
``signoff run --release`` at both levels, each level in its own folder. It
took 142 minutes on 15 cores and ended with::

    SIGNOFF PASS fvit_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS fvit_top: 31 passed; not applicable: frozen, antenna, rebuilt
    check-faults: 6 passed, 0 failed
    signoff: 0 of 5 steps failed

The five steps are the lane, the top, ``make handoff``, ``make checks`` on
the hand-off netlists and SPEF, and ``make check-faults``. Under the release
bars nothing may be open, and the pending list is empty. This one run served
as the clean ``make signoff`` too: ``make release`` runs the same steps, with
``--release`` added to both sign-off runs. A plain ``make signoff`` was not
run again on this commit.

The top's report, with times cut::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        12 of 12 items passed
    PASS  rtl          6 of 6 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  gatesim      18 of 18 items passed
    PASS  placement    4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  crossings    3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  power        3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        39 of 39 items passed
    PASS  corners      11 of 11 items passed
    PASS  clocks       13 of 13 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          22 of 22 items passed
    PASS  ir           2 of 2 items passed
    PASS  macros       7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        4 of 4 items passed
    PASS  faults       11 of 11 items passed
    PASS  record       20 of 20 items passed

Compared with the whole runs at a27b5b9 (top) and aa8feb0 (lane), the top
now plants eleven faults of the project's own checks and the lane four, the
die-area goals of the locked limits are judged at both levels, and the bench
reads the SRAM models that scramble undefined read data. The lane passed 30
checks against 28 before (``faults`` and ``goals`` now have items).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Setup slack, worst over modes and corners
     - +12.6 ps
     - +44.5 ps
   * - Hold slack, worst over modes and corners
     - +3.7 ps
     - +10.0 ps
   * - Power (estimate)
     - 85.14 mW
     - 687.2 mW
   * - Static IR drop, VDD and VSS (estimate)
     - 0.44%, 0.42%
     - 1.32%, 1.63%
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 27 of 30, 18 of 20
   * - Coverage, lines and branches
     - 99.6%, 99.3%
     - 99.6%, 99.3%
   * - DRC windows drawn, markers in judged rules
     - 44 of 216, 0
     - 665 of 3,321, 0

The lane's power moved from 85.09 mW to 85.14 mW with the new SRAM models,
and the top's from 686.8 mW to 687.2 mW. ``record`` passed at both levels.

The project's own checks, on the hand-off netlists and SPEF, passed all 49:
flat timing (8), insertion delay and skew (19), cell mix (6), utilization
(1), combined IR drop (2), the four-state run (2), scan shift (2) and the
lane invariants (9). Their figures are those of the signed-off layouts
before: flat setup +18.5 ps at SS, flat hold +1.9 ps (func) and +0.8 ps
(shift) at SS and +8.2 ps at FF, insertion 535.2 ps on ``clk`` and 420.7 ps
on ``clk_axi``, skew 39.9 ps in each lane and 51.6 ps across the die.

Rebuilt views
-------------

The clean build's layouts and views equal those of the working build that
the earlier runs judged: both final DEFs, both LEF abstracts, the Liberty
views, the netlists and power-connected netlists, the written SDC, the port
budgets and the insertion report are byte for byte the same, and the SPEF
files differ only in their date line.

.. list-table:: Hand-off views of release 1.0 (bytes)
   :header-rows: 1

   * - View
     - ``fvit_lane``
     - ``fvit_top``
   * - GDS (lanes merged in at the top)
     - 57,629,800
     - 279,912,160
   * - LEF
     - 21,291
     - 82,693
   * - Liberty SS, TT, FF
     - 314,908, 306,322, 312,843
     - 1,086,020, 1,097,404, 1,079,351
   * - Netlist, power-connected netlist
     - 4,954,823, 6,167,705
     - 1,813,447, 2,298,919
   * - SPEF, each corner
     - 59,347,491
     - 87,943,123
   * - SDC, func and shift
     - 47,196, 47,309
     - 170,719, 169,653
   * - Port budgets, 16 SDC files with a CSV and a report
     -
     - 440 kB
   * - Insertion report and CSV
     -
     - 8,057, 13,728

What the run left out
---------------------

- ``drc`` drew 665 of the top's 3,321 windows and 44 of the lane's 216 (the
  default draw). Two more draws on each level passed
  (runs/drc-draws.rst). The rest has not been through the deck.
- ``lvs`` traced metal and vias to the cells' pins, because ASAP7 has no
  device deck.
- At the top the lanes were timed by their Liberty views. Flat timing is the
  project's own check.
- Five mutants survive at the top and two at the lane (runs/function.rst).
- Power leaves out glitches, and SRAM power is the specification's figure
  per macro.
