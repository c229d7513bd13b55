Layout of the repaired RTL
==========================

Five defects of release 2.0's RTL were repaired together, and STATUS[2],
result waiting, moved from release 2.1's metal-only patch into the RTL. The
repairs touch the register port, the dispatcher, the model load, the lane
links and the lane's receiver and loader, so both levels were laid out
again by the released flow rather than patched in metal.

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause
     - Repair
     - Test that failed before it
   * - Address bits [1:0] decoded
     - the read and write decodes used all twelve address bits
     - decodes and the stored request address use bits [11:2]
     - ``power_on``: every register at offsets +1, +2 and +3
   * - A write lost at an AXI reset just after it was taken
     - the AXI reset gated the apply term of about 100 ``clk`` flops
     - a ``clk`` flop cleared by the power-on reset and set at the first
       ``clk_axi`` edge after it qualifies the apply term
     - ``resets``: a write to each writable register just before an AXI
       reset
   * - Error result of a chunk with nothing aligned had empty clear
     - the empty bit was formed from the window count and the broken flag
     - the window count alone
     - ``framing``: a whole and a cut-short chunk, each with no window
   * - A stray window turned every later chunk into an error result
     - an unmatched window closed every waiting chunk and was forgotten, so
       each closed chunk's windows closed the next one
     - the tags of the last two chunks closed that way are kept and their
       windows dropped
     - ``directed``: a stray before a waiting chunk's windows, against a
       header at either edge, and with two chunks waiting
   * - A MODEL_DATA write answered OKAY was lost to a main reset
     - the main reset cleared the model word's path after the answer
     - the path takes the power-on reset only, and one ``clk`` flop of the
       main reset decides both the answer and the address increment
     - ``reload``: the main reset falling at each edge from E-1 to E+4

The failing lines of each test on the unrepaired RTL are in the commit
messages of the repairs. Every bench run passes on the repaired RTL at
seeds 1, 2 and 3.

Runs
----

top-21 (commit 39328a2) is release 2.0's flow with STATUS[2] alone in the
RTL. It routed clean, with setup +50.6 ps and hold +10.3 ps by the router,
and the lane was release 2.0's lane-4 unchanged.

lane-5 and top-22 (commit 6546f38) carry every repair. Both levels routed
clean (overflow 1, no router DRC), and sign-off passed the lane, but
``make handoff`` failed on the lane's abstract::

    lef_compare: 109 changes to pins, pin order or outline, 0 other, see build/fvit_lane/views/lef_compare.txt
      PIN ld_credit: M5 RECT 87.264 171.636 87.288 171.72 became RECT 31.968 171.636 31.992 171.72

The lane's pins were placed by the pin placer, whose choice follows the
netlist, and the repairs changed the lane's netlist for the first time since
release 1.0. The floorplan now places every lane pin but the clock from a
table of release 1.0's places (``flow/lane_pins.tcl``, generated from
release 1.0's abstract by ``scripts/lane_pin_table.tcl``). lane-6 and top-23
(commit 55a89dd) were built with it, and the lane's abstract again equals
release 1.0's::

    lef_compare: 0 changes to pins, pin order or outline, 0 other, see build/fvit_lane/views/lef_compare.txt

On top-23 the spare check failed at the top::

    FAIL spare_reach/fvit_top: worst 40.56 um at g_link\[2\].u_link.result_data\[62\]$_DFF_P_, 4 of 2281 registers beyond 20 um of the nearest of 25 groups

Placement had left every register within 17.3 um of a group, and the same
check on the clock tree stage's database found the four registers out of
reach. That stage's timing repair moves cells off the supply rails that sag
most and along late paths, registers among them. The pull towards the
nearest group now runs again after that repair (``flow/spare_reach.tcl``),
for registers past 19 um only. A first version pulled every register past
17 um, as placement does, moved 13 top and 61 lane registers, and left the
top at -2.3 ps of setup after the ECO stage, so it was not kept. The 19 um
pull moved four top registers and no lane register: lane-6 is unchanged,
byte for byte in its final DEF, and top-24 (commit cc16831) reaches every
register within 19.04 um.

On top-24, flat timing across both levels failed one output::

    FAIL flat_setup/func/SS: WNS -8.3 ps, TNS -8.3 ps
    win_ready (output)                    812.23  820.57   -8.34 (VIOLATED)

The path runs from the main reset synchronizer through two gates and four
buffers to ``win_ready``. The top alone read it at +61.5 ps: its output
budget counts from a top register clocked at 450 ps, with 48.8 ps of
reconvergence credit from the clock path that it shares with the
synchronizer. Flat timing counts from a lane register at 416 ps, with 7.8 ps
of credit. So the top's repair saw nothing to do on this path, and on
top-23 it had only happened to size the buffers larger (+31.2 ps flat). The
ECO stage now times the maximum output delays from the earliest lane clock
pin plus the lane's mean early insertion at SS (``flow/port_setup.tcl``),
which shares only the trunk with the top's flops as the flat reference
does, and repairs setup to its margin::

    port setup: outputs timed from u_lane4/clk plus 202.0 ps
    port setup: worst output -25.5 ps before
    port setup: worst output 34.8 ps after

top-25 (commit a3fe922) passes flat timing at +31.8 ps of setup at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (lane-4, top-20)
     - lane-5, top-22
     - lane-6, top-23
     - lane-6, top-24
     - lane-6, top-25
   * - Synthesized cells, lane and top
     - 32,930 and 9,510
     - 32,969 and 9,660
     - 32,969 and 9,649
     - 32,969 and 9,649
     - 32,969 and 9,649
   * - Router setup, lane and top (ps)
     - +0.1 and +37.3
     - +12.0 and +25.3
     - +0.8 and +39.0
     - +0.8 and +34.4
     - +0.8 and +22.7
   * - Router hold, lane and top (ps)
     - +8.4 and +10.2
     - +8.2 and +9.9
     - +10.1 and +11.0
     - +10.1 and +10.5
     - +10.1 and +10.5
   * - Flat setup at SS (ps)
     - +46.4
     - not run
     - +31.2
     - -8.3
     - +31.8
   * - Lane pins against release 1.0
     - equal
     - 109 changes
     - equal
     - equal
     - equal
   * - Worst spare reach, lane and top (um)
     - 18.2 and 17.9
     - 18.1 and 17.7
     - 18.3 and 40.6
     - 18.3 and 19.0
     - 18.3 and 19.0

The lane's setup margin returns to release 2.0's size with release 1.0's
pins, since the link inputs lie where they did. It is thin, as before
(runs/thin-margins.rst).

Sign-off
--------

The record rows were taken on the working build: the lane's layout figures
by a ``--record`` run of its size, placement, parasitics, slack, power,
routing and electrical checks, and the top's by a whole ``--record`` run,
which passed every check but ``levels``, since no whole lane run had judged
that build's lane GDS. Without that lane report the top counted only its own
6.2506 mW of power, so its power row was written as that plus eight lanes at
84.5552 mW each, 682.692 mW.

``make release`` on a clean clone of commit 203e375, with an empty build
folder and an empty HOME, then took 80 minutes (4,792 s) and passed every
step::

    SIGNOFF PASS fvit_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS fvit_top: 31 passed; not applicable: frozen, antenna, rebuilt
    lef_compare: 0 changes to pins, pin order or outline, 0 other, see build/fvit_lane/views/lef_compare.txt
    PASS flat_setup/func/SS: WNS 31.8 ps, TNS 0.0 ps
    PASS flat_hold/func/FF: worst hold slack 9.8 ps
    PASS spare_reach/fvit_top: worst 19.04 um at g_link\[2\].u_link.result_valid$_DFF_P_, 0 of 2281 registers beyond 20 um of the nearest of 25 groups
    PASS ir_levels/VSS: lane 0.419% plus top 1.63% is 2.05% (at most 3)
    check-faults: 6 passed, 0 failed
    signoff: 0 of 5 steps failed

Its top counted 682.692 mW of power, as recorded. Sign-off's slack gave
+3.9 ps of setup and +9.7 ps of hold at the lane, and +21.9 ps and +10.4 ps
at the top (estimates). Coverage was 99.6% of lines and 99.3% of branches
at both levels, and mutants 29 of 30 and 19 of 20 at the lane, 27 of 30 and
18 of 20 at the top. The DRC deck ran on 44 of the lane's 216 windows and
665 of the top's 3,321, and the rest of both dies was checked only by the
router's rules. No CI dry run was made on this commit.
