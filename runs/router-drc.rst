Router DRC and routing in CI
============================

CI ran the flow at full size through the final database, but nothing read
what the router reported there. The detailed route, the ECO's reroute and
the final check-only pass each write their violations to a report
(``6_route_drc.rpt``, ``7_eco_drc.rpt``, ``final_drc.rpt``), and no make
rule or CI job opened them. Sign-off's ``routing`` check, which traces
every net for opens and shorts and reruns the router's rule checker, ran
only in ``make signoff``. A change that left router violations or an
unrouted net behind would have landed with CI green.

Fix
---

``scripts/check_router_drc.tcl`` reads the three reports of a level and
counts their violations by type. Each type in each report is an item
(``router_drc/fvit_lane/final/Short``, say) held to signoff/pending like the
other own checks, and a report without violations is one item of its own.
A missing report, or a line that is neither a violation's type, sources
nor box, fails the report's item, since its violations could not be
counted. The lane's ECO stage reroutes only when its timing repair runs,
and otherwise writes no report. A missing ECO report passes only where the
stage's log shows the repair skipped (an ``eco: before`` line and no
``eco: after`` line), and an ECO report that is present is always read.

``make check-router-drc`` runs it on both levels and is one of
``make checks``. CI runs it as ``router-drc-fvit_lane`` and
``router-drc-fvit_top`` once the flow has ended. Sign-off's ``routing``
item joins the lane's layout run, and at the top it is a layout run of its
own, ``layout-routing-fvit_top``, which starts first after the flow.

On the routed databases of both levels built at commit 3fdce28 (whose RTL,
constraints and flow scripts equal this branch's base, bce768e), every
report was empty and both checks passed::

    PASS router_drc/fvit_top/route: 0 violations in 6_route_drc.rpt
    PASS router_drc/fvit_top/eco: 0 violations in 7_eco_drc.rpt
    PASS router_drc/fvit_top/final: 0 violations in final_drc.rpt

    PASS  routing      5 of 5 items passed, 173 s          (lane)
    PASS  routing      6 of 6 items passed, 895 s          (top)

CI time
-------

The own check reads the reports in under a second. Sign-off's ``routing``
took 173 s at the lane and 895 s (and 11 GB) at the top, each on four
threads, one after the other, with other runs beside them. Added
to the top's placement run, which took 460 s in the last dry run, the
top's routing would have made that job about 1,350 s and the longest path
about 26 minutes. As a run of its own that starts when the flow ends, it
overlaps the top's function run and its other two layout runs.

A dry run of ``.ci/run`` on a clean clone of ac0e977 gave ``19 passed, 0
failed`` in 1,213 s (20 minutes). The flow (270 s) and the top's routing
(943 s) were the longest path, and the lane's layout run took 192 s
(runs/ci-time.rst).

Fault
-----

The lane's sign-off faults gain ``own_lane_wire_short``. Its build step,
``make fault-lane-wire-short``, lays a copy of ``ld_data[0]``'s first
straight segment (M5, at its pin on the north edge) into ``ld_valid``'s
wire in the final DEF, and runs the router's check-only pass on that DEF
to write ``final_drc.rpt`` anew, as the final stage does. The CI job then
fails on the report, where the undamaged copy passed::

    PASS router_drc/fvit_lane/route: 0 violations in 6_route_drc.rpt
    PASS router_drc/fvit_lane/eco: 0 violations in 7_eco_drc.rpt
    FAIL router_drc/fvit_lane/final/Lef58EolKeepOut: 4 on M5 in final_drc.rpt, first at (23.1360, 171.1090) um, net:ld_data[0] net:ld_valid
    FAIL router_drc/fvit_lane/final/Short: 1 on M5 in final_drc.rpt, first at (23.1360, 171.1200) um, net:ld_data[0] net:ld_valid
    FAIL router_drc/fvit_lane/final/DeadEnd: 1 on M5 in final_drc.rpt, first at (23.1480, 171.1320) um, net:ld_valid
    router_drc/fvit_lane: 2 passed, 3 failed

The build step and ``make ci-router-drc-fvit_lane`` were run by hand in a
copy of the project, in the order that sign-off takes, and the CI job's own
recipe (``ci-job-router-drc-fvit_lane``) recorded exit status 2 for it.
Sign-off's ``faults`` check on the lane (``--only faults``) then planted it
with the lane's six other faults::

    PASS  faults       7 of 7 items passed, 54 s
            pass own_lane_wire_short: the command exited with 2 and printed 'FAIL router_drc/fvit_lane/final/Short:'

Sign-off's ``routing`` on the same damaged DEF failed as well::

    FAIL  routing      3 of 6 items passed, 220 s
            pass opens: 0 of 42628 signal nets open
            fail rules/Lef58EolKeepOut/M5: 6 in build/signoff-routing-damaged/routing/violations.txt: ld_data[0] and ld_valid at 23.136 171.115 um, ...
            fail rules/Short/M5: 1 in build/signoff-routing-damaged/routing/violations.txt: ld_data[0] and ld_valid at 23.148 171.420 um
            fail shorts: 1 shorts: ld_data[0] to ld_valid on M5 at 23.148 171.420 um

An unrouted net leaves the router's reports clean, so only sign-off's
check sees it. With ``ld_valid``'s wire taken out of another copy of the
lane's final DEF, sign-off's ``routing`` failed on its ``opens`` item alone::

    FAIL  routing      4 of 5 items passed, 180 s
            fail opens: 1 of 42628 signal nets open: ld_valid (hold7578/A on M1 at 16.767 167.535 um does not reach port ld_valid)
            pass rules: 0 violations

Results
-------

.. list-table::
   :header-rows: 1

   * - Fault in the lane's final DEF
     - CI before
     - CI now
   * - ``ld_valid`` laid over ``ld_data[0]`` on M5
     - not judged
     - ``router-drc-fvit_lane`` and ``layout-fvit_lane`` fail
   * - ``ld_valid`` unrouted
     - not judged
     - ``layout-fvit_lane`` fails

Not checked
-----------

The fault was planted in the lane only. The top's reports are read by the
same script, and its routing by the same sign-off check, but no top
database was damaged. The times were measured beside other runs, so they
are upper bounds.
