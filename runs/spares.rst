Spare cells and port hold at SS: release 2.0
============================================

Release 2.0 is a new layout of both levels with the RTL of release 1.1 and
spare groups at both levels (the specification, Release 2.0). This record
covers how the groups were placed, what they and the new port-hold step cost,
and the figures of 1.1 against 2.0. The 2.0 figures are those of lane-4 and
top-20 in ``runs.csv``, the layouts of the release run (runs/release-2.0.rst).
lane-3 and top-19 are the same RTL built without spares (commit 6c6ea0f),
which the port-hold step was first tried on.

Placement of the groups
-----------------------

The floorplan scripts place 23 groups in each lane and 25 at the top, each of
15 cells, FIRM, at the legal place nearest a point that they derive from the
macro places (``flow/spares.tcl``, sourced by both floorplan scripts). The
specification derives the grids. On the first layouts the grids alone left
registers beyond the reach: in the lane a few corners beside the event SRAM
and pore-model SRAM 3, and at the top the link registers that the placer
pulls towards a lane's pins (``result_data``, ``result_valid`` and
``lane_rst_n`` of the far lanes, up to 62 um from any group on the release
1.0 placement). Placement therefore moves every register that global
placement left farther than 17 um from every group along the line to the
nearest one, before legalization. It moved 102 lane registers and 56 top
registers. With a limit of 19 um the lane's worst came back at 19.96 um
after legalization, and 18 um still left little room, so the limit is 17 um.

``make check-spares`` on the routed layouts::

    PASS spare_reach/fvit_lane: worst 18.16 um at u_loader.pore_address\[2\]$_DFF_P_, 0 of 9230 registers beyond 20 um of the nearest of 23 groups
    PASS spare_reach/fvit_top: worst 17.85 um at g_link\[5\].u_link.ld_data\[38\]$_DFFE_PP_, 0 of 2245 registers beyond 20 um of the nearest of 25 groups
    PASS spare_chains/fvit_lane: 46 of 46 spare flops on 2 chains
    PASS spare_chains/fvit_top: 50 of 50 spare flops on 16 chains

The chains stay balanced with the spare flops in: the lane's two chains hold
4,638 flops each, and the top's segments 143 or 144 (the floorplan check's
``scan/balance``).

Sign-off needed no allowance for the spares. Its ``size``, ``structure``,
``equiv``, ``rtl`` and ``crossings`` checks passed at both levels on the
first layouts with spares, and the equivalence checker proved both final
netlists equal to the RTL with the spare flops unpaired.

Three things broke on the way, and each fix is in the flow:

- The lane's ``clocks`` check failed on clock slew at TT, 60.04 ps against
  60 at ``u_loader.pore_address[27]``, on a leaf that also drives the clock
  pin of pore-model SRAM 3 (it was 41.5 ps in release 1.0). The SRAM's pin
  loads a leaf as much as several registers, so a leaf that takes an SRAM
  now gets the strongest tree buffer (BUFx12f in place of BUFx8). The worst
  slew is now 44.3 ps.
- The lane came out of the clock tree at -6.7 ps of setup and its ECO round
  ended at +0.1 ps in the router's view, while sign-off read +4.6 ps. The
  project's own routed slack check, which CI runs, read -4.5 ps on the
  result bus outputs (``rs_data[35]``). Hold repair had padded those paths by
  downsizing their output buffers from BUFx6f to BUFx2, because the ECO's
  extra shift scene at SS picks another reference register, in whose view
  the outputs had room. The lane's ECO now sets every output driver back to
  the BUFx6f of the routing stage after hold repair, and it takes a round
  whenever setup is under 10 ps. The routed slack check then read +7.1 ps
  setup and +8.4 ps hold.
- Sign-off's fault ``own_lane_rvt_only`` crashed, because it swaps every
  low-threshold cell to RVT and the spare gates are held. The fault script
  now leaves held cells alone.

Port hold at SS
---------------

Flat hold at SS on ``win_data`` into the dispatcher was +0.8 ps in release
1.1, and no stage aimed at it. The timing ECO of both levels now repairs
input-port hold at SS in both modes (``flow/port_hold_ss.tcl``). At the top
it takes the mean clock arrival over the registers of both levels (the top's
own and, for each lane, its clock pin plus the lane's mean insertion, which
the lane's view step writes beside its views), shifts each input path's SS
hold slack by the difference to the top-alone reference, and puts a delay
buffer at every capture pin under 8 ps in that view. The router reads these
paths 2 to 3 ps better than sign-off and flat timing, so 8 ps there is about
5 ps as flat timing reads it.

On top-20 the step took 100 BUFx2 (97 SLVT) on dispatcher window inputs,
7.3 um2 or 0.3% of the top's cell area. Each took 15 to 17 ps of setup from
paths that had 70 to 80 ps, and the top's worst setup in the router's view
went from 60.3 ps before the round to 57.4 ps after it. The lane's input hold
at SS needed no buffer. Flat timing of the hand-off views
(``make check-flat-timing FLAT_SOURCE=views``)::

    PASS flat_hold/func/SS: worst hold slack 9.6 ps
    PASS flat_hold/shift/SS: worst hold slack 9.3 ps
    PASS flat_hold/func/FF: worst hold slack 9.1 ps
    PASS flat_hold/shift/FF: worst hold slack 9.1 ps

The flat check itself changed once. It read the SDC before the parasitics,
so ``at_mean_arrival`` picked the port reference among the registers on
unextracted wires, and the register it picked was up to 4.5 ps off the one
that the extracted design gives (func SS hold read 18.8 ps with the early
pick and 14.3 ps with the late one on the same layout). It now reads the
parasitics first.

The thinnest flat hold margin
-----------------------------

Release 1.1 left open why flat hold at SS on ``win_data`` moved from +1.9 ps
(func) and +0.8 ps (shift) in 1.0 to +0.8 ps and +2.3 ps in 1.1, although
the ECO added no cell on those paths. The cause is the reference pick above.
The constraints time every port from the register nearest the mean clock
arrival, and the flat check chose that register on unextracted wires. The
33 flops of the MATCHES ECO moved the mean, another register became the
nearest, and its extracted arrival stood about a picosecond away from the
previous one, in opposite directions in the two modes.

In 2.0 the thinnest flat hold margin is 9.1 ps at FF in both modes, a scan
path inside the lanes (``u_result_tx.rs_data[49]`` QN to
``u_result_tx.rs_data[39]`` SI, the same in every lane). The two flops sit on
different leaves, the capture about 40 ps after the launch, and hold repair
at FF left the path at its margin. Timed alone the lane reads 9.2 ps there,
so the flat figure is the lane's own repair margin and not a port effect.
The SS port paths now stand at 9.3 ps (shift) and 9.6 ps (func).

Release 1.1 against 2.0
-----------------------

Sign-off figures are those of the release run (``signoff run --release``),
own-check figures those of the same run's ``make checks`` on the hand-off
views. Figures through the typical-only SRAM views and the lanes' timing
views are estimates, as in every release.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (29fcc9b)
     - Release 2.0
   * - Setup, lane (sign-off, worst over modes and corners)
     - +12.6 ps
     - +4.5 ps (``scan_in[0]`` into ``u_acs.quarter_metric[67]`` SI)
   * - Hold, lane
     - +3.7 ps (``scan_in[1]`` at SS)
     - +7.1 ps (``ld_data[15]`` at SS)
   * - Setup, top (lanes by their views)
     - +24.1 ps
     - +37.0 ps
   * - Hold, top
     - +10.0 ps
     - +9.9 ps
   * - Flat setup at SS
     - +18.5 ps
     - +46.4 ps
   * - Flat hold at SS, func and shift
     - +0.8 and +2.3 ps
     - +9.6 and +9.3 ps
   * - Flat hold at FF
     - +8.2 ps
     - +9.1 ps
   * - Insertion delay, clk and clk_axi
     - 535.2 and 421.0 ps
     - 517.4 and 429.5 ps
   * - Skew within a lane and across the die
     - 39.9 and 51.6 ps
     - 44.6 and 60.8 ps
   * - Lane utilization at the start, and the router's placed design area
     - 62.1%, 13,356 um2 (70%)
     - 62.1%, 13,349 um2 (70%)
   * - Standard-cell area, lane and top
     - 6,447 and 2,224 um2
     - 6,440 and 2,297 um2
   * - Power, lane and block
     - 85.12 and 687.1 mW
     - 83.93 and 677.8 mW
   * - IR drop, both levels, VDD and VSS
     - 1.76% and 2.05%
     - 1.87% and 2.15%

The lane lost 8 ps of setup. Its worst paths are now a scan input and the
link inputs (``scan_in[0]`` into ``u_acs.quarter_metric[67]`` at SS,
``ld_data[20]`` at FF). The next section traces the loss. The top gained setup over
1.1, which had its worst path in the MATCHES counter that the ECO added; in
2.0 that logic is synthesized and placed with the rest, and the worst path is
``win_valid`` into the dispatcher. Power fell by about 1 mW a lane; the
lane's ECO now skips the general hold padding when it only repairs input
hold, which was not measured apart as the cause. The combined IR drop rose by
0.1 point, from the lane (0.44% to 0.57% on VDD), while the top's fell from
1.32% to 1.30%.

Where the lane's 8 ps went
--------------------------

Release 1.1 kept the lane of release 1.0, so we compared release 1.0's lane,
rebuilt from 229d82d in the release run of 2.0
(``build/release-1.0/build/fvit_lane``), with release 2.0's
(``build/fvit_lane``). The figures here come from our own timing sessions on
each final database, not from sign-off. Each session read the database, an
SS SPEF from OpenROAD's ``extract_parasitics`` with the platform's
``rcx_patterns.rules`` and the hand-off's via resistances, and then
``constraints/fvit_lane.func.sdc``, which is the same file at both commits.
The parasitics go in ahead of the constraints, as in sign-off, so the port
reference register is picked on extracted wires. For 2.0 the SPEF is equal to
sign-off's ``SS.spef`` past its header. The router timed both layouts at SS
in the functional mode, and the same script in OpenROAD on the final DEFs
gave sign-off's two figures back (+12.56 and +4.53 ps). We sorted every
endpoint's worst path by kind, taking a path from a ``scan_in`` port or into
an SI pin as a scan path and every other path as functional. Output paths
are left out of the table, because the two timers part there (see the last
paragraph).

.. list-table:: Setup at SS, func mode (router, OpenROAD in brackets)
   :header-rows: 1

   * - Path
     - Release 1.0 and 1.1
     - Release 2.0
   * - Worst functional, outputs aside
     - +12.4 (+12.6) ps, ``ld_data[8]`` to ``u_rx.word[8]`` D
     - +5.4 (+5.2) ps, ``ld_data[4]`` to ``u_rx.word[4]`` D
   * - Worst scan input
     - +31.2 (+31.4) ps, ``scan_in[0]`` to ``u_acs.metric_store[7][161]`` SI
     - +4.7 (+4.5) ps, ``scan_in[0]`` to ``u_acs.quarter_metric[67]`` SI
   * - The other release's worst functional endpoint
     - +21.5 (+21.6) ps at ``u_rx.word[4]`` D
     - +12.6 (+12.4) ps at ``u_rx.word[8]`` D
   * - Worst register to register
     - +18.5 (+18.5) ps
     - +46.4 (+55.6) ps
   * - Mean register clock arrival, and the router's port reference register (late arrival)
     - 242.0 (242.1) ps, ``u_ctrl.tag_event[7][1]`` (262.8 ps)
     - 224.1 (224.2) ps, ``u_loader.pore_enable[0]`` (244.9 ps)

Point by point in the router's reports (ps)::

                              scan_in[0]       ld_data[4]
                              1.0     2.0      1.0     2.0
    reference + 658 input     920.8   902.9    920.8   902.9
    port pin                   10.4     7.8      4.2     4.0
    input buffer               42.2    23.1     17.0    17.6
    hold buffers                0.0    66.9     31.3    66.0
    data arrival              973.4  1000.7    973.4   990.5
    capture clock (early)     223.4   209.9    218.5   207.9
    setup time                 26.8    12.5     31.6    20.1
    slack                      31.2     4.7     21.5     5.4
    hold at FF, func            7.5    21.9     13.9    20.6

The input buffer of ``scan_in[0]`` is ``input43`` (BUFx4 RVT in 1.0, BUFx3
SLVT in 2.0), the hold buffers are ``hold7555`` (BUFx2) and ``hold7556``
(BUFx4), and its capture leaves are ``clkbuf_leaf_213_clk`` and
``clkbuf_leaf_49_clk``. On ``ld_data[4]`` 1.0 has ``hold7919`` (BUFx4) and
2.0 has ``hold7386`` (BUFx2) and ``hold7387`` (BUFx4). The worst edge is
rising in 1.0 and falling in 2.0, which has the smaller setup time.

The loss is not on one path. Release 1.0's worst path, ``ld_data[8]`` into
``u_rx.word[8]``, reads +12.6 ps in 2.0 as well. What moved is which link
inputs carry hold buffers. The 44 lane input ports have 82 hold buffers in
2.0 against 45 in 1.0, and eight of them are now under 10 ps of setup, where
none was in 1.0. ``scan_in[0]`` took two hold buffers (66.9 ps) where it had
none, and ``ld_data[4]`` two (66.0 ps) where it had one (31.3 ps). The clock
worked the other way. The 2.0 tree's mean arrival is 18 ps lower, the reference
register's arrival came 18 ps earlier and the capture leaves 10.5 to 13.6 ps
earlier, which gave these paths 4 to 7 ps. We found nothing on the paths
themselves that the spares changed. The input budgets are the same (658 and
20 ps), neither chain head is a spare flop, and both heads sit at the top
edge about 1 um apart, 38 um from the ``scan_in[0]`` port. In the routed
lane the padded paths keep 21 ps of hold at FF and 28 to 37 ps at SS, so the
padding is more than the routed lane needs.

Hold repair at the clock tree stage put the buffers in (10 ps past zero, at
FF in both modes, on placement estimates). The routing stage resized
``hold7556`` from BUFx2 to BUFx4. We timed each saved clock tree database as
that stage does, with the constraints read before the estimates. There the
port reference register is picked on unestimated wires. In 2.0 the pick was
``u_acs.add_stay[205]``, which on the estimates stands 6.3 ps ahead of the
mean arrival at FF (7.7 ps at SS). In 1.0 it was ``u_acs.add_group[3]``, 1.5
ps ahead. Every minimum input delay counts from that register, so at that
stage the link inputs' hold looked about 5 ps worse in 2.0. On
``scan_in[0]`` the capture flop also stood 4 ps later against the mean, and
``input43`` was still a BUFx2 (17.7 ps at FF) where 1.0 had already made it a
BUFx4 (25.2 ps). 1.0's ``scan_in[0]`` met the margin with no buffer (10.6 ps),
while 2.0's stood near -7 ps before repair and took two BUFx2 (16.4 ps
after).

Not traced: why the pick fell on an early register in 2.0. It depends on the
unestimated arrivals of every register, the 46 spare flops among them, and
on a tree that the builder left with 22.3 ps of skew, against 7.4 ps in 1.0
(each layout's ``5_cts.log``). No layout was rebuilt with the
constraints read after the estimates, so the setup that this would win back
is not measured. Note also that the router and OpenROAD agree on input paths
to 0.2 ps but not on output paths. For an output delay the router takes the
reference register's early arrival plus reconvergence credit, and OpenROAD
its late arrival, so the router reads every output about 32 ps tighter
(``rs_data[17]`` in 1.0 at +1.6 against +33.8 ps). That holds in both
layouts and does not enter the comparison above.

The first metal-only fix with the spares, release 2.1 (runs/eco-status.rst),
took its flop and OAI22 from one top group, 14 to 16 um from the capture
gate that the fix changed, and the spare check now takes the fix's list of
used spares.
