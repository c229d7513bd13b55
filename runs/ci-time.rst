CI time
=======

The test command ran its 13 checks one after another and took about 44
minutes on the landing of the bump columns (2,627 s). Most of it was three
steps: the top's function checks (mutants alone took 837 s), the flow at full
size, and the top's layout check, whose grid item reads the top's two supply
nets one after the other (about 5.5 minutes each).

``make ci`` now runs its checks side by side with ``make -j 4``. The function
checks of both levels start with the flow. The checks of the flow's results
wait for it, and start with the longest. The top's layout check is split into
two sign-off runs, the grid on its own and placement with macros beside it,
so 14 checks are counted where there were 13. No check was dropped, and the
thread counts are fixed as before (4 for every sign-off run and own check,
8 for the flow). Every sign-off run writes to a folder of its own under
``build/ci/``, since a run empties its folder first, and each check's log is
printed in a fixed order when all have ended.

A dry run of ``.ci/run`` on a clean clone of commit 12ed376, with an empty
HOME, took 22 minutes and gave 14 passed, 0 failed. Other work was running on
the machine at the same time, so this is an upper bound. A second dry run,
on a clean clone of commit 6f892c1 after release 1.0 with the machine nearly idle,
took 19 minutes 15 seconds (1,155 s) and gave 14 passed, 0 failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Time (s)
     - Started
   * - ``function-fvit_top``
     - 893
     - at once
   * - ``function-fvit_lane``
     - 395
     - at once
   * - ``flow``
     - 333
     - at once
   * - ``layout-fvit_top``
     - 982
     - after the flow
   * - ``layout-grid-fvit_top``
     - 915
     - after the flow
   * - ``early-fvit_lane``
     - 196
     - after the flow
   * - ``layout-fvit_lane``
     - 105
     - after the flow
   * - ``early-fvit_top``
     - 85
     - after the flow
   * - the six slack, equivalence and floorplan checks
     - 6 to 18 each
     - after the flow

The longest path is now the flow followed by the top's layout checks, about
22 minutes. The top's placement and macro items took about as long as its
grid item, so splitting them further would not shorten it.

Release 1.1
-----------

Release 1.1 adds two checks. ``function-fvit_top_matches`` runs the patched
bench with its mutants and coverage on the patched RTL, beside the flow and
the other function checks. ``eco-matches`` waits for the flow, then runs the
patched synthesis and the ECO stage, checks the frozen table, and runs
sign-off's ``equiv`` and ``frozen`` on the ECO top. Jobs and thread counts are
unchanged.

A dry run of ``.ci/run`` on a clean clone of commit ecf6559, with the
``make release-1.1`` run of the release going on beside it, took 17 minutes
41 seconds (1,061 s) and gave 16 passed, 0 failed. The clone had no
``../shared``, so ``lock`` was not applicable there. A second dry run, on a
clean clone of commit 197a19c with the machine otherwise idle, took 15 minutes
6 seconds (906 s) and gave 16 passed, 0 failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Time (s)
     - Started
   * - ``function-fvit_top_matches``
     - 749
     - at once
   * - ``function-fvit_top``
     - 736
     - at once
   * - ``function-fvit_lane``
     - 239
     - at once
   * - ``flow``
     - 189
     - at once
   * - ``layout-fvit_top``
     - 570
     - after the flow
   * - ``layout-grid-fvit_top``
     - 534
     - after the flow
   * - ``eco-matches``
     - 338
     - after the flow
   * - ``early-fvit_lane``
     - 112
     - after the flow
   * - ``layout-fvit_lane``
     - 61
     - after the flow
   * - ``early-fvit_top``
     - 48
     - after the flow
   * - the six slack, equivalence and floorplan checks
     - 4 to 12 each
     - after the flow

The three function runs and the flow take the four job slots at once, and
every later check starts when a slot frees. ``eco-matches`` started when the
top's grid check ended, at about 12 minutes, and ended the run: the flow,
the grid check and the ECO one after another make the longest path.

Release 2.0
-----------

Release 2.0 takes the 1.1 ECO's two jobs out of CI (``eco-matches`` and the
patched bench, whose tests are now in the bench itself) and adds the spare
check of each level after the flow. A dry run of ``.ci/run`` on a clean
clone of commit 87a518f, with an empty HOME, gave ``16 passed, 0 failed`` in
895 s (15 minutes), while the release run's sign-off of the top used most of
the machine beside it. A run at ace221e before it had failed one job, the
lane's routed slack check (-4.5 ps on the result bus), which the lane's ECO
then fixed (runs/spares.rst).

.. list-table::
   :header-rows: 1

   * - Job
     - Seconds
     - Starts
   * - ``function-fvit_top``
     - 875
     - at once
   * - ``layout-fvit_top``
     - 698
     - after the flow
   * - ``layout-grid-fvit_top``
     - 671
     - after the flow
   * - ``function-fvit_lane``
     - 282
     - at once
   * - ``flow``
     - 196
     - at once
   * - ``early-fvit_lane``, ``early-fvit_top``
     - 132, 128
     - after the flow
   * - ``spares-fvit_top``, ``spares-fvit_lane``
     - 46, 12
     - after the flow
   * - the layout check of the lane and the six slack, equivalence and
       floorplan checks
     - 3 to 49 each
     - after the flow

The flow and then the top's layout check make the longest path (894 s), and
the top's function run ends just before it.

A second dry run of ``.ci/run``, on a clean clone of commit 7f48663 (whose
build files equal those of release 2.0 at 73e2249; it adds only records) with
an empty HOME, gave ``16 passed, 0 failed`` in 910 s (15 minutes), beside the
release run of 73e2249. Counted from the end of the flow job, the last jobs
to end were the top's function run (672 s) and its layout check (673 s).

Release 2.1
-----------

Release 2.1 adds two jobs: ``function-fvit_top_status``, the patched bench
with mutants and coverage on the patched top, which starts with the flow,
and ``eco-status``, which runs after the flow. ``eco-status`` builds the ECO
on the flow's routed top at full size with the patched synthesis, proves
its netlist against the patched RTL (``make equiv-status``), runs the spare
check on the fix's list and the GDS layer comparison, and then sign-off's
``equiv``, ``rtl`` and ``frozen`` checks on it.

The first dry run of ``.ci/run``, on a clean clone of 7d3a973 with an empty
HOME, gave ``17 passed, 1 failed`` in 1,453 s. ``status-gds-compare`` found
no GDS of release 2.0's top, because CI's flow ends at the final database,
so the comparison now builds that GDS itself (9776a12). ``make
ci-eco-status`` alone then passed in the same clone.

The second dry run, on a clean clone of fd92c3a, gave ``18 passed, 0
failed`` in 2,185 s (36 minutes), at low priority beside the release run of
the same commit. ``eco-status`` took 1,034 s and ended last, because it was
the third check to start after the flow (at 610 s), behind the top's two
layout runs. It is now the first, so that it starts as soon as the flow
ends (4159940).

A third dry run, on a clean clone of 4159940 (whose build files equal
fd92c3a's apart from that order and a log name in the fix-path check), gave
``18 passed, 0 failed`` in 1,123 s (19 minutes), again at low priority beside
the release run, which was then in the top's sign-off. ``eco-status`` started
when the flow ended at 180 s and took 483 s, so the last jobs to end were the
top's two function runs (685 and 710 s).

.. list-table::
   :header-rows: 1

   * - Check
     - Time (s), at fd92c3a and at 4159940
     - Started
   * - ``function-fvit_top_status``
     - 1,232 and 710
     - at once
   * - ``function-fvit_top``
     - 1,206 and 685
     - at once
   * - ``eco-status``
     - 1,034 and 483
     - after the flow
   * - ``function-fvit_lane``
     - 641 and 228
     - at once
   * - ``flow``
     - 610 and 180
     - at once
   * - ``layout-fvit_top``, ``layout-grid-fvit_top``
     - 594, 540 and 460, 447
     - after the flow

Routing
-------

CI now reads the router's DRC reports of both levels
(``router-drc-fvit_lane`` and ``router-drc-fvit_top``) and runs sign-off's
``routing`` check at both levels, in the lane's layout run and in a run of
its own at the top, ``layout-routing-fvit_top``, which is the first to
start when the flow ends (runs/router-drc.rst).

A dry run of ``.ci/run`` on a clean clone of ac0e977, with an empty HOME,
four threads in every job (the flow included) and at low priority, gave
``19 passed, 0 failed`` in 1,213 s (20 minutes). A whole sign-off run and a
layout flow ran beside it. The flow and the top's routing
make the longest path (270 s and 943 s), and the top's function run and
its other two layout runs end well inside it.

.. list-table::
   :header-rows: 1

   * - Check
     - Time (s)
     - Started
   * - ``layout-routing-fvit_top``
     - 943
     - after the flow
   * - ``function-fvit_top``
     - 787
     - at once
   * - ``layout-fvit_top``, ``layout-grid-fvit_top``
     - 625, 573
     - after the flow
   * - ``function-fvit_lane``
     - 313
     - at once
   * - ``flow``
     - 270
     - at once
   * - ``layout-fvit_lane``
     - 192
     - after the flow
   * - ``early-fvit_lane``, ``early-fvit_top``
     - 99, 55
     - after the flow
   * - ``router-drc-fvit_lane``, ``router-drc-fvit_top``
     - under 1 each
     - after the flow
   * - the spare, slack, equivalence and floorplan checks
     - 3 to 41 each
     - after the flow

A dry run on a clean clone of commit f3bc3b7, the repaired layout with the
final flow scripts, with an empty HOME and the machine otherwise idle, gave
``19 passed, 0 failed`` in 963 s. The longest path was the flow (152 s)
followed by the top's routing run (811 s). The top's function run took
747 s, and every other check ended within 514 s of its start.

A dry run on a clean clone of commit 583b17f, with top-26 and the window
matching and run-bit repairs, with an empty HOME and the machine otherwise
idle, gave ``19 passed, 0 failed`` in 1,144 s. The longest path was the flow
(188 s) followed by the top's routing run (956 s). The top's function run
took 831 s, and every other check ended within 584 s of its start.
