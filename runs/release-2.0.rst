Release 2.0: make release on a clean checkout
=============================================

Release 2.0 is cut by one ``make release`` on a fresh clone of the
repository, with an empty build folder, an empty HOME and only the system's
PATH, ``FLOW_HOME`` and ``PDK_ROOT`` set. ``make release`` builds both levels
from RTL to GDS, runs ``signoff run --release`` on ``signoff/fvit_lane.toml``
and then ``signoff/fvit_top.toml``, writes the hand-off views and reports
(the lane's LEF compared with release 1.0's among them), runs the project's
own checks on the hand-off netlists and SPEF, and plants the faults that they
must catch. Three such runs were made. The first failed at the top, the
second passed without the lock comparison, and the third is the release.

First run, commit b27eecd
-------------------------

It took 88 minutes. The lane passed (``SIGNOFF PASS fvit_lane: 30
passed``), and the hand-off, the own checks and their faults passed, but the
top failed two checks::

    FAIL  electrical   18 of 19 items passed, 2877 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: win_valid
    FAIL  record       19 of 20 items passed, 0 s
            fail cell_area_um2: 2297.3, recorded as 2183.6 (within 43.7)
    SIGNOFF FAIL fvit_top (not signed off): 29 passed; failed: electrical, record

The repair after the clock tree had folded ``win_valid``'s input buffer and
the gate behind it into one NAND2 (``remap5190``), so the port reached logic
directly. On the layouts that the record was taken from, the same step had
left the buffer alone. The timing ECO now puts a buffer back in front of any
gate that an input port reaches directly, and in front of that gate alone,
so that the port's other loads keep their timing (commit 82cef29). The
record's cell area was taken on an earlier top with 12 input-hold buffers at
SS, where this one took 100, so the top's placement and slack figures were
recorded again on the fixed layout before the second run.

The lane's layout of this run is the release's, byte for byte. Its LEF
compare against release 1.0's lane, rebuilt from 229d82d::

    lef_compare: 0 changes to pins, pin order or outline, 0 other, see build/fvit_lane/views/lef_compare.txt

Second run, commit 73e2249
--------------------------

It took 85 minutes (5,088 s) and passed every step: ``signoff: 0 of 5 steps
failed``. The clone stood where sign-off found no locked limits to compare
the project's copies with, so ``lock`` was not applicable at either level
(``N/A lock``), and the lane passed 29 checks and the top 30. The release
was cut again where sign-off finds the locked limits, so that ``lock`` runs. The layouts of this run and the next are the same: both final
DEFs of each level are equal byte for byte, and the GDS files differ only in
their time stamps.

Third run, commit 73e2249: the release
--------------------------------------

The same ``make release`` on a fresh clone of 73e2249, with an empty build
folder and an empty HOME, this time where sign-off finds the locked limits.
It took 85 minutes (5,091 s) and ended ``signoff: 0 of 5 steps
failed``. Release 2.0 is signed off on this run.

The lane, lane-4::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 141 s
    PASS  clocks       10 of 10 items passed, 278 s
    PASS  drc          3 of 3 items passed, 509 s
    PASS  mutants      2 of 2 items passed, 620 s
    PASS  power        3 of 3 items passed, 783 s
    PASS  ir           2 of 2 items passed, 852 s
    PASS  faults       6 of 6 items passed, 33 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fvit_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The top, top-20::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 425 s
    PASS  electrical   19 of 19 items passed, 2083 s
    PASS  slack        39 of 39 items passed, 2085 s
    PASS  drc          3 of 3 items passed, 2115 s
    PASS  ir           2 of 2 items passed, 2446 s
    PASS  clocks       13 of 13 items passed, 2658 s
    PASS  routing      6 of 6 items passed, 3317 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  faults       13 of 13 items passed, 137 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fvit_top: 31 passed; not applicable: frozen, antenna, rebuilt

Sign-off figures (``report.json`` of each level):

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Setup, worst over modes and corners
     - +4.5 ps, ``scan_in[0]`` to ``u_acs.quarter_metric[67]`` SI at SS
     - +37.0 ps, ``win_valid`` to ``u_dispatch.bases_low[59]`` at SS
   * - Hold, worst
     - +7.1 ps, ``ld_data[15]`` to ``u_rx.word[15]`` at SS
     - +9.9 ps, ``g_link[4].u_link.result_data[62]`` to ``[34]`` SI at FF
   * - Cell area and placed cells
     - 6,439.9 um2, 40,422
     - 2,297.4 um2, 16,646
   * - Power at TT on the workload
     - 83.93 mW
     - 677.8 mW, each lane at its own run's 83.93 mW
   * - Static IR drop, VDD and VSS
     - 0.57% and 0.54% (limit 1%)
     - 1.30% and 1.61% (limit 2%)
   * - Coverage, lines and branches
     - 99.6% and 99.3%
     - 99.6% and 99.3%
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 27 of 30, 18 of 20
   * - DRC windows drawn, all clean
     - 44 of 216
     - 665 of 3,321

The top's hold at SS, where the new port step aims, is +21.0 ps in the func
mode and +19.3 ps in the shift mode, on ``win_data[67]`` into the dispatcher.

The hand-off (``make handoff``) wrote both levels' views (GDS, LEF,
Liberty at SS, TT and FF, the top's also in the shift mode, netlists,
power-connected netlists, SPEF at each corner, SDC of each mode), the per-lane
port budgets, the insertion report at each lane clock pin and SRAM, and the
flat timing report. The lane's LEF against release 1.0's, rebuilt from
229d82d in the same run::

    port budgets: 8 lanes written to build/fvit_top/views/budgets
    insertion report: 8 lanes, 9 SRAM clock pins each, written to build/fvit_top/views
    lef_compare: 0 changes to pins, pin order or outline, 0 other, see build/fvit_lane/views/lef_compare.txt

The project's own checks on the hand-off netlists and SPEF (``make checks
FLAT_SOURCE=views``) all passed; excerpts::

    PASS flat_setup/func/SS: WNS 46.4 ps, TNS 0.0 ps
    PASS flat_hold/func/SS: worst hold slack 9.6 ps
    PASS flat_hold/shift/SS: worst hold slack 9.3 ps
    PASS flat_hold/func/FF: worst hold slack 9.1 ps
    PASS insertion_delay/clk: 517.4 ps at the latest of 76495 clock pins (at most 650)
    PASS insertion_delay/clk_axi: 429.5 ps at the latest of 80 clock pins (at most 450)
    PASS skew/u_lane0: 44.6 ps over 9285 clock pins (at most 60)
    PASS skew/all: 60.8 ps over 76495 clock pins of clk (at most 120)
    PASS hold_buffer_area/all: 3.27% of 53817 um2 in 21436 hold buffers (under 7)
    PASS slvt_share/all: 6.5% of 340022 cells (at most 35)
    PASS lane_utilization: 62.1%, 11898 of 19173 um2 (62, within a point)
    PASS ir_levels/VDD: lane 0.568% plus top 1.3% is 1.87% (at most 3)
    PASS ir_levels/VSS: lane 0.541% plus top 1.61% is 2.15% (at most 3)
    PASS scan_shift/fvit_top: 76497 flops on 16 chains, 76497 scan flops in the netlist
    PASS spare_reach/fvit_lane: worst 18.16 um at u_loader.pore_address\[2\]$_DFF_P_, 0 of 9230 registers beyond 20 um of the nearest of 23 groups
    PASS spare_reach/fvit_top: worst 17.85 um at g_link\[5\].u_link.ld_data\[38\]$_DFFE_PP_, 0 of 2245 registers beyond 20 um of the nearest of 25 groups
    PASS spare_chains/fvit_top: 50 of 50 spare flops on 16 chains

The faults that the flat timing, clock tree and combined IR drop checks must
fail on were each caught (``check-faults: 6 passed, 0 failed``), and the
other own checks' faults, the two spare-check faults among them, were caught
by sign-off's ``faults`` check at each level.

The own checks' lines and the sign-off figures of the second run and this one
are the same.
