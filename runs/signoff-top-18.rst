Sign-off of top-18, every check but drc
=======================================

Sign-off ran on top-18 with every check named except ``drc`` and ``record``
(``signoff run signoff/fvit_top.toml -j 14 --only ...``), so its verdict is
PARTIAL and no row was written to ``runs/signoff.csv``. The lane's whole run
on lane-2 (SIGNOFF PASS, earlier the same day) is the one that ``levels``
reads. ``drc`` was left out because this die gives it 665 windows of 10 um,
about four hours on the build machine.

The report's lines, with times and most notes cut::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        12 of 12 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  gatesim      18 of 18 items passed
    PASS  mutants      2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  lvs          7 of 7 items passed
            note: traced to their pins, and not checked inside: fvit_lane
    PASS  electrical   19 of 19 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        39 of 39 items passed
            note: timed by the project's Liberty views as given, not flat: fvit_lane
    PASS  corners      11 of 11 items passed
    PASS  power        3 of 3 items passed
            note: each fvit_lane counts with the 85.09 mW of its own run
    PASS  grid         7 of 7 items passed
    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 2.0753 % (at most 2), 14.5 mV at u_lane4 (739.698, 95.293)
    PASS  constrained  19 of 19 items passed
    PASS  clocks       13 of 13 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          22 of 22 items passed
    PASS  crossings    3 of 3 items passed
    PASS  macros       7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF FAIL fvit_top (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults; not run: drc, record

The routing check's router DRC had reported markers in one of its tiles (M4
spacing and end-of-line rules on ``net816`` at 53.6, 214.9 um), and its
check of a smaller tile there cleared them as tile-edge markers.

The worst setup slack over both modes and three corners is 44.5 ps (func,
SS) and the worst hold slack 10.0 ps (FF), from ``timing/*/setup.rpt`` and
``hold.rpt``. VDD dropped 1.75%. The VSS miss is taken up in
``runs/top-grid.rst``.

The project's own checks ran on the netlists and parasitics that this run
left (``make checks FLAT_SOURCE=final``), and all passed: flat setup 18.5 ps
at SS, flat hold 1.9 ps at SS in the functional mode, 0.8 ps in the shift
mode and 8.2 ps at FF, insertion 535.2 ps on ``clk`` and 420.7 ps on
``clk_axi``, skew 39.9 ps in each lane and 51.6 ps across the die, hold
buffers 4.77% of the top's cell area, SLVT on 16.6% of its cells, the
four-state run on RTL and netlist, the scan shift through all 16 chains of
the top and both of the lane, and the IR drop of both levels together,
2.19% on VDD and 2.49% on VSS against 3% (``make check-ir-levels`` on this
run's report).
