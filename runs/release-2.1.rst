Release 2.1: make release on a clean checkout
=============================================

Release 2.1 is to be cut by one ``make release`` on a fresh clone of the
repository at commit fd92c3a, with an empty build folder, an empty HOME and
only the system's PATH, ``FLOW_HOME`` and ``PDK_ROOT`` set, where sign-off
finds the locked limits. At that commit ``make release`` runs every step of
release 2.0 and then those of release 2.1:

1. ``signoff run --release`` on ``signoff/fvit_lane.toml`` and
   ``signoff/fvit_top.toml``, the hand-off of 2.0, its own checks and their
   faults;
2. ``signoff run --release`` on ``signoff/fvit_lane_status.toml`` (release
   2.0's lane on the patched copy) and ``signoff/fvit_top_status.toml`` (the
   ECO top), in that order;
3. ``make handoff-status``: the views of the 2.1 top and their comparison
   with 2.0's, the masks that changed, and the DRC windows of the changed
   nets;
4. ``make signoff-status-checks``: the own checks of 2.1 and their faults.

First run, commit fd92c3a
-------------------------

It took 149 minutes (8,966 s) and ended ``signoff: 1 of 9 steps failed``.
Every sign-off run passed under the release bars::

    SIGNOFF PASS fvit_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS fvit_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS fvit_lane_status: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS fvit_top_status: 32 passed; not applicable: antenna, rebuilt

The hand-off of 2.0, its own checks and their faults passed, as did the
hand-off of 2.1 and its nine own checks::

    lef_compare: 0 changes to pins, pin order or outline, 0 other, see build/status/fvit_top/views/lef_compare.txt
    PASS gds_base_layers: 0 base layers changed, 11 metal and via layers changed
    figures drc_windows: 9 windows crossed by 8 nets, 8 drawn by the run in build/signoff/fvit_top_status/drc, 1 checked only by the router's rules; ...
    checks-status: 0 of 9 checks failed

One fault of the 2.1 own checks was missed::

    fault early-read: MISSED, the check failed without 'FAIL status_paths/func/FF:'

The fix-path check failed on the damaged netlist as it should, but at
fd92c3a its recipe looked for its verdict lines in a log of the wrong name
(the script had been moved to ``eco/status/paths.tcl``), so the FAIL line
that the fault waits for was never printed. That was mended in e1f6ae4,
after the run had started. On the working build the same fault was caught
(``FAIL status_paths/func/FF: ... worst hold -159.7 ps through
spare_10_oai22/B2``). So ``make release`` at fd92c3a failed, and release 2.1
is not cut: it needs another ``make release`` on a clean checkout of a
commit after e1f6ae4.

The figures of the run equal those of the working build: flat setup +46.4 ps
at SS, flat hold +10.1 ps (func) and +8.6 ps (shift) at SS and +9.1 ps at
FF on the 2.1 top with 2.0's lanes; the masks M1 to M6 and V1 to V5; the
2.1 top's LEF equal to 2.0's.
