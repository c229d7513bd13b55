Faults of the project's own checks
==================================

Up to now every one of the project's own checks had only been seen to pass.
We gave each of them a bad input, made by damaging a real one, and checked
that it printed its own FAIL line and exited non-zero. A crash or a missing
file did not count. The faults use the stage outputs of lane-2 and top-18, and were run at commit
932d71c.

Most faults are ``[[fault]]`` entries in ``signoff/fvit_lane.toml`` and
``signoff/fvit_top.toml``. Sign-off plants each one in a copy of the project
and its build. There a script under ``tests/faults/`` damages a stage output
in place, and the check's own make target must then fail with the line that
the entry names. Sign-off also runs each command on a clean copy, where it
must pass.

The flat clock tree and timing checks and the combined IR drop check read
what a sign-off run writes (netlists, SPEF and ``report.json`` under
``build/signoff``), and a whole run empties that folder first. Their faults
are therefore planted by ``make check-faults`` (``tests/faults/faults.mk``).
It writes each bad input under ``build/faults``, runs the check's target on
it, and requires the FAIL line. It first runs the same checks on the
undamaged inputs, which must pass. The undamaged netlists and SPEF are the
hand-off views (``FLAT_SOURCE=views``), which ``make checks`` reads in
``make signoff`` too.

A weakness in the floorplan check
---------------------------------

The first try of a route on M7 inside a lane passed. The placed DEF had been
given a realistic route, M6 across the lane and a ``VIA67`` up to M7::

    - ld_valid ( PIN ld_valid ) ( input41 A ) + USE SIGNAL
      + ROUTED M6 ( 40332 149396 ) ( 59922 149396 ) VIA67 ( 59922 120204 ) ;

    PASS signal_layers: 0 ports or nets above M6

``scripts/check_floorplan.tcl`` read a wire's layer only where a path starts,
so a segment reached through a via was never looked at. The same route
written as a separate M7 path (``NEW M7``) was caught. The check now reads
the layer at every step of the wire, vias included::

    FAIL signal_layers: 1 ports or nets above M6 ld_valid

Both levels' placed DEFs still pass it (26 and 31 items).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 16 30 12 30 12

   * - Check
     - Bad input
     - Planted by
     - Failing line
     - Run
   * - Floorplan and scan, lane
     - Lane placed DEF, scan input of ``u_ctrl.score[7]`` cut off its chain
     - ``[[fault]]``
     - ``FAIL scan/chains: 2 chains 85/4615 {chain 0 forks or stops after 85 flops}``
     - lane
   * - Floorplan and scan, lane
     - Lane placed DEF, ``ld_valid`` routed on M6 and up to M7
     - ``[[fault]]``
     - ``FAIL signal_layers: 1 ports or nets above M6 ld_valid``
     - lane
   * - Floorplan and scan, top
     - Top placed DEF, ``u_lane4`` moved 3 um east
     - ``[[fault]]``
     - ``FAIL channel/u_lane3/u_lane4: 13.00 um (under 12)``
     - top
   * - Floorplan and scan, top
     - Top placed DEF, ``u_lane1`` turned to R180
     - ``[[fault]]``
     - ``FAIL lane/u_lane1: bottom row, R180 (wanted R0)``
     - top
   * - Floorplan and scan, top
     - Top placed DEF, chain 1 of ``u_lane5`` left out of the stitching
     - ``[[fault]]``
     - ``FAIL scan/lanes: 15 of the 16 lane chains joined, 15 visits``
     - top
   * - Utilization
     - Lane floorplan DEF drawn 12% shorter (151.2 um)
     - ``[[fault]]``
     - ``FAIL lane_utilization: 70.6%, 11898 of 16853 um2``
     - lane
   * - Cell mix
     - Lane final DEF, every hold buffer sized up to BUFx12f
     - ``[[fault]]``
     - ``FAIL hold_buffer_area/fvit_lane: 10.44% of 6943 um2 in 2762 hold buffers``
     - top
   * - Cell mix
     - Lane final DEF, every logic cell moved to SLVT
     - ``[[fault]]``
     - ``FAIL slvt_share/fvit_lane: 100.0% of 40419 cells``
     - top
   * - Four-state run
     - RTL patch, the collector's ``busy`` loses its reset
     - ``[[fault]]``
     - ``FAIL known_outputs/rtl: ... control outputs unknown in 602 of 808 cycles after reset``
     - top
   * - Scan shift
     - Lane placed DEF, the chain cut above
     - ``[[fault]]``
     - ``FAIL scan_shift/fvit_lane: ... chain 0: scan_out is unknown after 8192 flush cycles``
     - top
   * - Routed slack, lane
     - Lane final database, every LVT and SLVT cell back at RVT
     - ``[[fault]]``
     - ``FAIL routed_setup/fvit_lane/func/SS: worst slack -338.7 ps``
     - lane
   * - Clock tree, insertion
     - Top netlist, two HB4xp67 on ``u_lane6/clk``
     - ``check-faults``
     - ``FAIL insertion_delay/clk: 792.8 ps at the latest of 76044 clock pins``
     - faults
   * - Clock tree, skew in a lane
     - Lane netlist, one HB4xp67 on the clock pin of ``u_ctrl.score[7]``
     - ``check-faults``
     - ``FAIL skew/u_lane0: 86.1 ps over 9239 clock pins``
     - faults
   * - Flat timing, setup at SS
     - Top netlist, three HB4xp67 on ``u_lane3/ld_data[17]``
     - ``check-faults``
     - ``FAIL flat_setup/func/SS: WNS -168.4 ps, TNS -168.4 ps``
     - faults
   * - Flat timing, hold at FF
     - Top netlist, the 40 ``ld_data`` flops of ``g_link[6]`` clocked from the ``clk`` port
     - ``check-faults``
     - ``FAIL flat_hold/func/FF: worst hold slack -246.5 ps``
     - faults
   * - Combined IR drop
     - Reports with the lane's drops and a top VSS drop of 2.7%
     - ``check-faults``
     - ``FAIL ir_levels/VSS: lane 0.419% plus top 2.7% is 3.12% (at most 3)``
     - faults

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Time
     - Verdict
   * - lane
     - ``signoff run signoff/fvit_lane.toml --only faults -j 3``
     - 41 s
     - faults 4 of 4 items passed
   * - top
     - ``signoff run signoff/fvit_top.toml --only faults -j 3``
     - 90 s, and 157 s on a loaded machine
     - faults 7 of 7 items passed
   * - faults
     - ``make check-faults CHECK_THREADS=3``
     - 185 s
     - 6 passed, 0 failed (the clean inputs and five faults)

``make check-faults`` was run twice, on sign-off's netlists and SPEF and on
the hand-off views (``FLAT_NETLIST_*`` and the SPEF of ``build/NAME/views``
given on the command line, 194 s). Every figure above came out the same in
both.

Notes
-----

The delay cells added to a netlist have no parasitics, since the SPEF does
not know their nets, so their wires are ideal. The timer warns that the old
net has lost the pin. The setup miss is on the link itself (``u_lane3``'s
``u_rx.word[17]`` in ``links.rpt``). The hold fault also fails the link
(-163.9 ps into ``u_lane6/u_rx.word[35]``), but the worst hold path is the
scan input of the next flop on the same chain, -246.5 ps. The skew fault
fails all eight lanes, because they share one netlist. The cut chain fails
the scan shift at the top too.

Not covered here: a rotated lane at R90, a missing chain inside a lane, and
routed slack at the top, whose database is 650 MB. ``make check-faults`` is
not in CI. ``make signoff`` runs it as its last step, on the hand-off
netlists and SPEF (``FLAT_SOURCE=views``). At commit af57f19 it gave the same
five FAIL lines as above, and 6 passed, 0 failed, in 2 min 4 s.
