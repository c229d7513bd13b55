Whole sign-off of top-18
========================

Sign-off ran whole on top-18 at commit a27b5b9
(``signoff run signoff/fvit_top.toml -j 15 --record``, 1 h 42 min on the
build machine), with the bumps in columns on the lanes' centre lines
(``runs/top-grid.rst``, Bump columns) and an empty pending list. The layout,
the lane views and every other input were those of the partial run on
top-18 (``runs/signoff-top-18.rst``); the GDS hashes in ``report.json`` are
the same. ``levels`` read the lane's whole run on lane-2 (SIGNOFF PASS).
The run wrote the top's 18 figures to ``runs/signoff.csv``. The lane's
whole run was then repeated at commit aa8feb0 with ``--record`` on the same
lane GDS: SIGNOFF PASS, 27 passed, with the figures already in the file
(setup +12.6 ps, hold +3.7 ps, 85.09 mW). A dry run of CI (``.ci/run``) on
a clean clone of a27b5b9 with an empty HOME gave 13 passed and 0 failed.

The report's lines, with times cut and the notes that say what a check left
out kept::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
            note: cells inside fvit_lane are not counted
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
            note: compared only with scan_en = 0, u_lane0/scan_in[0] = 0, ...
            note: outputs not compared: scan_out[0], scan_out[1], ... and 11 more
    PASS  bench        12 of 12 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      18 of 18 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  mutants      2 of 2 items passed
            note: all: set aside by rule, without proof, and redrawn: 1. ...
            note: survivor 10 (all): rtl/fvit_traceback.sv:100: u_lane5.u_traceback.next[0] stuck at 1
            note: survivor 24 (all): rtl/fvit_lane_ctrl.sv:93: u_lane1.u_loader.busy stuck at 0 ...
            note: survivor 25 (all): rtl/fvit_acs_array.sv:236: u_lane3.u_acs.compare_valid stuck at 1 ...
            note: survivor 101 (control): rtl/fvit_lane_rx.sv:172: 'bases_word == 3'd6' stuck at 1 ...
            note: survivor 105 (control): rtl/fvit_acs_array.sv:236: u_lane5.u_acs.compare_valid stuck at 1 ...
            note: survivor 106 (control): rtl/fvit_lane_ctrl.sv:274: u_lane7.u_ctrl.fetch_arrival[1] stuck at 1 ...
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    3 of 3 items passed
            note: mode shift only shifts scan chains, and was not searched
    PASS  macros       7 of 7 items passed
    PASS  lvs          7 of 7 items passed
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: fvit_lane
    PASS  electrical   19 of 19 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        39 of 39 items passed
            note: timed by the project's Liberty views as given, not flat: fvit_lane
    PASS  corners      11 of 11 items passed
            note: one set of RC rules serves the slow and the fast corner
    PASS  drc          3 of 3 items passed
            note: the deck ran on 665 of the die's 3321 windows; --seed draws others
            note: 413949 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  constrained  19 of 19 items passed
            note: timed by set_max_delay alone, with no port budget: axi_rst_n, rst_n
    PASS  clocks       13 of 13 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          22 of 22 items passed
    PASS  power        3 of 3 items passed
            note: activity comes from a run without cell delays, so glitch power is left out
            note: each fvit_lane counts with the 85.09 mW of its own run
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD at the 2688 points of power.sources; VSS at the 3248 points of power.sources
    PASS  routing      6 of 6 items passed
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fvit_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures of the run (``report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of both modes and all corners
     - +44.5 ps (func, SS)
   * - Hold slack, worst of both modes and all corners
     - +10.0 ps (FF)
   * - Static IR drop at the top
     - VDD 9.21 mV (1.32%), VSS 11.4 mV (1.63%), share 2%
   * - Power with the workload's activity, lanes at their own run's figure
     - 686.8 mW
   * - Top's synthesized cells, lanes not counted
     - 9,295
   * - Timed endpoints at the top
     - 9,786

What the run did not cover, as its notes say:

- ``drc`` drew 665 of the die's 3,321 windows of 10 um, and the lane's run
  44 of its 216; the other windows have not been checked. A run with another
  ``--seed`` draws others.
- ``lvs`` traced the metal and vias to the cells' pins and extracted no
  device, since the kit has no LVS deck, and did not look inside the lanes at
  the top.
- ``slack`` timed the lanes by their Liberty views. Flat timing across both
  levels is the project's own check (``make checks``).
- ``ir`` is static, with ideal supplies at the bump feed points, and draws
  each lane's current at the middle of its supply pins.
- ``power`` leaves out glitch power.
- Six mutants survived at the top; ``runs/function.rst``, Survivors, gives a
  reason for each, and no proof was run.
- ``faults`` had no project-specific fault to plant.

Other draws and a clean rebuild
-------------------------------

Because ``drc`` judges a draw of windows, it was run again with other seeds
(``--only drc --seed N``, each with its own ``--out``). On the lane, seeds 2
and 3 each drew 44 of the 216 windows and passed (15,293 and 17,384 markers
in rules that stock blocks break too). The draws may overlap, so the lane's
windows are still not all checked. On the top, a run with seed 2 was stopped
after 262 of its 665 windows to free the machine for the clean run below,
and gave no verdict.

A clean clone of a6fd813 with an empty HOME, its build folder empty, ran
``make gds`` in about ten minutes. Its lane and top DEF, the synthesized
netlists, and the lane's LEF and three Liberty views are byte for byte those
that sign-off judged above. Compared record by record with the BGNLIB and
BGNSTR time stamps blanked, the two GDS files of each level are equal.

``make signoff`` then ran in that clone in about two hours, and ``lock``
compared the locked limits at both levels. It gave::

    SIGNOFF PASS fvit_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS fvit_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: 0 of 3 steps failed

``record`` passed at both levels (18 and 20 items), so every recorded figure
came back within 2%. The project's own checks gave the same 40 passes as on
the working build, with the same figures (flat hold +0.8 ps in the shift
mode at SS, combined drop 1.76% and 2.05%).
