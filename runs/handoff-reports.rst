Hand-off timing reports on top-18 and lane-2
============================================

The hand-off asks for per-lane port budgets, flat timing across both levels
and insertion delay at every lane clock pin and SRAM. We added two make
targets, ``budgets`` and ``insertion``, and made the flat check keep its
worst paths as a hand-off report. All three read the netlists and SPEF of
the last whole sign-off runs (``FLAT_SOURCE=final``), or the hand-off views
(``FLAT_SOURCE=views``), and time both levels flat, one session a mode and
corner.

We ran them at commit 06f413e on the working build, lane-2 and top-18, as
``make budgets insertion check-flat-timing FLAT_SOURCE=final
CHECK_THREADS=3``. The ten sessions (four for the budgets, two for the
insertion delay, four for the flat check) took 4 min 41 s together, and
every target passed. The flat check gave 8 passed and 0 failed. The budgets
target wrote 16 SDC files, ``budgets.csv`` and ``budgets.rpt``, and the
insertion target ``insertion.rpt`` and ``insertion.csv``, all under
``build/fvit_top/views/``.

The figures agree with those recorded from ``make checks FLAT_SOURCE=final``
at commit a27b5b9, as they should, since the layouts and constraints are the
same:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Recorded
     - This run
   * - Flat setup, SS
     - +18.5
     - +18.5
   * - Flat hold, SS, ``func`` and ``shift``
     - +1.9, +0.8
     - +1.9, +0.8
   * - Flat hold, FF
     - +8.2
     - +8.2
   * - Insertion on ``clk`` and ``clk_axi``
     - 535.2, 420.7
     - 535.2, 420.7
   * - Skew within a lane and across the die
     - 39.9, 51.6
     - 39.9, 51.6

The insertion report also gives the lane clock pins (244.6 to 257.8 ps at
SS) and shows that the latest pin on ``clk`` is an SRAM,
``u_lane7/u_pore_model0`` at 535.2 ps. The worst link of the port budgets is
``ld_data[17]`` into ``u_lane3``, with 159.9 ps of setup slack at SS and
144.8 ps of budget beyond the lane's 150 ps. Every link's hold at FF has
38.2 ps or more beyond the minimum delays that the lane's constraints
assume.

Worst paths after the link reports
----------------------------------

The first run of the flat check with the worst-path report searched for the
paths after the reports through the lanes' pins. The timer then returned a
link path first with a slack far from its own, and the other slacks were off
too::

    setup,1,g_link[3].u_link.ld_data[17]$_DFFE_PP_/QN,u_lane3/u_rx.word[17]$_DFF_P_/D,clk,clk,-500.3
    setup,2,u_lane1/gen_emission[6].u_emission.distance_scale[1]$_DFF_P_/QN,...,clk,clk,18.5

The same session gave ``WNS 18.5 ps`` and the link report gave that path
+159.9 ps. We moved the search ahead of the link reports, and the first path
found must now carry the session's worst slack within 0.05 ps, or the check
fails.

.. list-table::
   :header-rows: 1

   * - First path (ps)
     - Before
     - After
   * - Setup, ``func``, SS
     - -500.3
     - +18.5
   * - Setup, ``func``, FF
     - +161.0
     - +168.6
   * - Hold, ``func``, FF
     - -246.5
     - +8.2

Uncertainty taken from the paths
--------------------------------

The timer has no query for a clock's uncertainty, which the budgets need in
order to split a link between its two sides, so ``port_timing.tcl`` takes it
back out of register checks captured by ``clk``. The first hold figure at FF
read -73.7 ps instead of 8 ps, because the reconvergence pessimism of a hold
check comes signed as it was applied. With that sign the setup and hold
figures read 25.0 ps and 8.0 ps in every session, and the script now fails
unless all the checks it reads agree within 0.01 ps.

Hand-off views
--------------

We ran the same targets with ``FLAT_SOURCE=views`` on the views that
``make views`` had written. ``budgets.csv``, ``insertion.csv`` and every
``worst_paths.csv`` came out identical to those of the sign-off files. The
first attempt of the shift mode at SS failed with a syntax error at the end
of the lane's SPEF, which was being written again at that moment, so the
check failed as it should, and a second run of that session passed with the
same paths.

The hand-off run
----------------

``make signoff`` now writes the views and these reports after both levels
(``make handoff``) and runs the own checks on the hand-off netlists and SPEF.
At commit af57f19 ``make handoff`` took 2 min 32 s, and ``make checks
FLAT_SOURCE=views`` 2 min 11 s at 4 threads. Every figure in the table
above came out the same, and all 40 own checks passed.

What was not checked
--------------------

- Bits 35 to 61 of ``rs_data`` have no path at the top, so their budget
  lines keep the lane's own figures.
- The budget files were tried once outside make. ``u_lane3`` timed alone
  with ``u_lane3.sdc`` gave port slacks up to 22 ps either way from the flat
  ones at SS (median 0.6 ps lower), and 9 ps lower to 13 ps higher at FF.
  No sign-off run reads the budget files.
- Only SS and FF were timed. TT was not.
