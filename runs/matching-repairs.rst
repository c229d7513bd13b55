Window matching and run-bit intake
==================================

Two defects of the top's RTL at commit 60275c8 were repaired together, and
the top was laid out again by the flow (top-26). The lane's RTL did not
change: its rebuild gave lane-6's DEF byte for byte, so lane-6 stands.

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause
     - Repair
     - Test that failed before it
   * - Three unmatched windows in a row turned every later chunk into an
       error result while headers ran ahead
     - the dispatcher kept the tags of the last two chunks closed by an
       unmatched window, so a third closure pushed the first tag out, and
       that chunk's windows closed the chunks after them
     - a kept list of four tags that takes a tag only with room and is
       emptied by a matched window; with no room an unmatched window closes
       nothing and is dropped while a chunk waits
     - ``directed``: three strays with headers a chunk ahead, five strays
       (the fifth meeting a full list), and the three windows of a chunk
       whose header was lost
   * - A header taken as a write cleared CTRL.run stayed inside until run
       was set again
     - ``ev_ready`` is registered from the run bit, a free slot and a free
       entry of the cycle before, but the held header was taken only when
       all three held again
     - a header accepted under them is marked and taken whatever the run
       bit does afterwards, and counts as open for STATUS.drained
     - ``reload``: a CTRL write of 0 taken at ``clk`` edge E and a header
       taken at E+1, then at E+2

The failing lines of each test on the previous RTL are in the commit
messages of the repairs. On the previous RTL the directed run ended with 18
errors (every chunk from the fifth on in the three-stray phase, and the
first and every chunk from the fourth on in the lost-header phase), and the
reload run's E+1 trial took none of the chunk's 64 beats with the run bit
clear and read STATUS as drained. All twelve bench runs pass on the new RTL
at seeds 1, 2 and 3.
With ACS_CELLS set to 4 in a scratch copy, and the bench's cycle limits
raised fourfold for the slower lanes, the directed and reload runs pass too;
that copy is not committed. A scratch copy of the reload run with the header
at E+3 showed it not taken while run was clear and STATUS reading drained,
the boundary that the interface gives (Where requests meet); the bench
itself tests E+1 and E+2 only.

Runs
----

top-26 (the RTL of commit 357e08a, flow unchanged) routed clean: overflow 3 at the last
global route, no router DRC, setup +60.5 ps and hold +10.0 ps by the router,
161,092 um2 of design area.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-6, top-25
     - lane-6, top-26
   * - Synthesized cells of the top, sign-off's count
     - 9,641
     - 9,848
   * - Router setup and hold of the top (ps)
     - +22.7 and +10.5
     - +60.5 and +10.0
   * - Sign-off setup and hold of the top (ps)
     - +21.9 and +10.4
     - +59.6 and +9.9
   * - Top cell area (um2)
     - 2,219.1
     - 2,251.7
   * - Top wire length (um)
     - 275,798
     - 276,282

Sign-off
--------

The record rows were taken on the working build by whole ``--record`` runs,
the lane's first and then the top's, so the top's power row (682.737 mW)
counts the lanes from the lane's own run. The lane's rows did not change.
Both runs passed::

    SIGNOFF PASS fvit_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS fvit_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

At the top, coverage was 99.65% of lines (1,149 of 1,153) and 99.37% of
branches (471 of 474), and mutants 27 of 30 and 18 of 20, with the same
survivors as before, all inside the lanes. The two lines not covered in the
dispatcher are the default branch of its state decoder, which no state
reaches.

``make release`` on a clean clone of commit 583b17f, with an empty build
folder and an empty HOME, took 92 minutes (5,525 s) and passed every step::

    SIGNOFF PASS fvit_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS fvit_top: 31 passed; not applicable: frozen, antenna, rebuilt
    lef_compare: 0 changes to pins, pin order or outline, 0 other, see build/fvit_lane/views/lef_compare.txt
    PASS flat_setup/func/SS: WNS 26.6 ps, TNS 0.0 ps
    PASS flat_hold/func/SS: worst hold slack 15.9 ps
    PASS flat_hold/func/FF: worst hold slack 9.8 ps
    PASS skew/all: 65.8 ps over 76569 clock pins of clk (at most 120)
    PASS hold_buffer_area/fvit_top: 4.81% of 2252 um2 in 1327 hold buffers (under 7)
    PASS slvt_share/fvit_top: 16.1% of 17094 cells (at most 35)
    PASS ir_levels/VDD: lane 0.486% plus top 1.31% is 1.79% (at most 3)
    PASS spare_reach/fvit_top: worst 17.32 um at u_collector.res_data\[32\]$_DFFE_PP_, 0 of 2317 registers beyond 20 um of the nearest of 25 groups
    check-faults: 6 passed, 0 failed
    signoff: 0 of 5 steps failed

Sign-off's slack gave +3.9 ps of setup and +9.7 ps of hold at the lane and
+59.6 ps and +9.9 ps at the top (estimates), and the top counted 682.7 mW.
The flat check's worst setup at SS is now a top port path, from the main
reset's synchronizer to ``win_ready`` (+26.6 ps), ahead of the lanes'
emission path (+31.8 ps, as on top-25), and its worst hold at SS is on
``win_data[21]`` into the dispatcher (+15.9 ps). The clock tree check gave
538.6 ps of insertion on ``clk`` and 423.7 ps on ``clk_axi``, and 65.8 ps of
skew across lanes and top (55.0 ps on top-25), with 43.6 ps inside each
lane. The lane's IR drop on VDD read 0.486% where the run of commit 203e375
read 0.443%, on the same lane layout; the power of the lane's own run is
84.56 mW in both, and the drop's cause was not traced. The DRC deck ran on
44 of the lane's 216 windows and 665 of the top's 3,321, and the rest of
both dies was checked only by the router's rules.

A dry run of ``.ci/run`` on a clean clone of the same commit gave
``19 passed, 0 failed`` in 1,144 s (runs/ci-time.rst).
