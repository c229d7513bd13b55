Release 1.1: make release-1.1 on a clean checkout
=================================================

Release 1.1 is commit 29fcc9b. We cloned it into an empty folder and ran
``make release-1.1`` with an empty HOME and only the system's PATH,
``FLOW_HOME`` and ``PDK_ROOT`` set. It rebuilt release 1.0's layouts and views
with the released scripts, applied the patch, synthesized the patched top,
ran the ECO stage, found its frozen table equal to the committed one, and
then ran ``signoff run --release`` on the lane's and the top's ECO
configurations, the own checks on the ECO top with their faults, and the
hand-off views of 1.1. It took 78 minutes (4,702 s) on 15 cores and ended
with::

    SIGNOFF PASS fvit_lane_matches: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS fvit_top_matches: 32 passed; not applicable: antenna, rebuilt
    signoff-matches-checks: 0 of 2 steps failed
    lef_compare: no change, see build/matches/fvit_top/views/lef_compare.txt
    signoff-matches: 0 of 5 steps failed

Both sign-off runs read the figures of runs/signoff.csv that the partial
``--record`` runs on the working build wrote (commits 63ff016 and f0887eb),
and ``record`` passed at both levels. The clean build's DEFs and netlists of
both released levels and of the ECO top are byte for byte those of the
working build.

The top's report, with the notes of ``frozen`` and ``goals``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 59 s
    PASS  structure    7 of 7 items passed, 59 s
    PASS  equiv        6 of 6 items passed, 85 s
    PASS  design       14 of 14 items passed, 88 s
    PASS  rtl          6 of 6 items passed, 116 s
    PASS  bench        13 of 13 items passed, 133 s
    PASS  coverage     3 of 3 items passed, 138 s
    PASS  gatesim      20 of 20 items passed, 151 s
    N/A   antenna      the kit has no antenna rules
    PASS  frozen       7 of 7 items passed, 372 s
            note: placement: frozen.except allows 172 changes
            note: clock_tree: frozen.except allows 35 changes
    PASS  mutants      2 of 2 items passed, 566 s
    PASS  crossings    3 of 3 items passed, 752 s
    PASS  grid         7 of 7 items passed, 951 s
    PASS  placement    4 of 4 items passed, 1010 s
    PASS  macros       7 of 7 items passed, 1019 s
    PASS  lvs          7 of 7 items passed, 1221 s
    PASS  drc          3 of 3 items passed, 1604 s
    PASS  electrical   19 of 19 items passed, 1962 s
    PASS  parasitics   3 of 3 items passed, 1963 s
    PASS  slack        39 of 39 items passed, 1963 s
    PASS  corners      11 of 11 items passed, 1963 s
    PASS  power        3 of 3 items passed, 2158 s
    PASS  constrained  19 of 19 items passed, 2620 s
    PASS  clocks       13 of 13 items passed, 2620 s
    PASS  exceptions   3 of 3 items passed, 2620 s
    PASS  sdc          22 of 22 items passed, 2621 s
    PASS  ir           2 of 2 items passed, 2924 s
    PASS  routing      6 of 6 items passed, 3257 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
            note: nets_rerouted = 791, with no bound
            note: cells_removed = 172, with no bound
            note: cells_resized = 0, with no bound
    PASS  faults       5 of 5 items passed, 77 s
    PASS  record       20 of 20 items passed, 0 s

``levels`` read the lane's run of the same make call, on the released lane
GDS and the patched RTL. The top's ``goals`` held ``cells_moved`` at 0 and
``cells_added`` at 318 against 332.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack, worst over modes and corners, top (estimate)
     - +44.5 ps
     - +24.1 ps, in the new counter
   * - Hold slack, worst over modes and corners, top (estimate)
     - +10.0 ps
     - +10.0 ps
   * - Lane slack, setup and hold, on the patched copy
     - +12.6 ps, +3.7 ps
     - +12.6 ps, +3.7 ps
   * - Flat setup at SS; flat hold at SS (func, shift) and FF
     - +18.5 ps; +1.9, +0.8 and +8.2 ps
     - +18.5 ps; +0.8, +2.3 and +8.2 ps
   * - Insertion on ``clk`` and ``clk_axi``; the latest added flop
     - 535.2 ps, 420.7 ps
     - 535.2 ps, 421.0 ps; 524.5 ps
   * - Skew in each lane, across the die
     - 39.9 ps, 51.6 ps
     - 39.9 ps, 51.6 ps
   * - Hold buffers and SLVT at the top
     - 4.77%, 16.6%
     - 4.72%, 16.4%
   * - Static IR drop, both levels, VDD and VSS (estimate)
     - 1.76%, 2.05%
     - 1.76%, 2.05%
   * - Power of the block (estimate)
     - 687.2 mW
     - 687.1 mW
   * - Mutants caught, top (all, control)
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - Coverage, lines and branches
     - 1110 of 1114, 454 of 457
     - 1117 of 1121, 457 of 460
   * - Scan chains at the top
     - 16 chains, 76,046 flops with the lanes
     - 16 chains, 76,079 flops, chain 4 at 4,786

Own checks
----------

``make signoff-matches-checks`` ran each own check on the ECO's DEF, netlist
and RTL copy and on the sign-off runs of this call, then planted their
faults::

    PASS flat_hold/func/SS: worst hold slack 0.8 ps
    PASS flat_hold/shift/SS: worst hold slack 2.3 ps
    PASS insertion_delay/clk: 535.2 ps at the latest of 76077 clock pins (at most 650)
    PASS added_flops/clock: 33 of 33 added flops measured on clk, the latest at 524.5 ps
    PASS hold_buffer_area/fvit_top: 4.72% of 2224 um2 in 1299 hold buffers (under 7)
    PASS ir_levels/VSS: lane 0.419% plus top 1.63% is 2.05% (at most 3)
    PASS scan_shift/fvit_top: 76079 flops on 16 chains, 76079 scan flops in the netlist
    PASS added_flops/scan: 33 of 33 added flops are scan flops with both scan pins connected
    PASS known_outputs/netlist: control outputs known in all 809 cycles after reset
    fault link-delay: caught, FAIL flat_setup/func/SS: WNS -171.0 ps, TNS -171.0 ps
    fault link-early-launch: caught, FAIL flat_hold/func/FF: worst hold slack -246.6 ps
    check-faults: 6 passed, 0 failed

Sign-off's ``faults`` planted the other five: a cut of the new chain segment
at ``match_count[7]`` and a cut in a lane chain, which scan shift fails on,
hold buffers sized up and every cell at SLVT in the ECO top, which the cell
mix check fails on, and the collector patch, which the four-state run fails
on.

The thinnest flat margin moved. Flat hold at SS is +0.8 ps in the functional
mode, against +1.9 ps in release 1.0, and +2.3 ps in the shift mode, against
+0.8 ps. Both worst endpoints are ``win_data[28]`` into
``u_dispatch.bases_high[28]``, the port paths into the dispatcher that
runs/thin-margins.rst explains. The ECO added no cell on these paths, and the
cause of the change between the two releases was not traced. The same tools
rebuild both figures exactly, and another machine could fail on them but not
pass them unseen.

What the run left out
---------------------

- ``drc`` drew its default windows on each level (the top's markers fall only
  in the rules that stock blocks break). Windows that no draw reached were
  not checked.
- ``lvs`` traced metal and vias to the cells' pins, since ASAP7 has no device
  deck.
- The floorplan check's rule that the top chains differ by at most one flop
  was not run on the ECO's layout. The ECO lengthens chain 4 by 33 flops.
- No per-lane port budget or insertion report was written for 1.1. The lanes
  and their links are unchanged, and the insertion check above covers every
  clock pin.
- The record of both ECO configurations was written by partial
  ``--record`` runs on the working build, not by a whole run.
