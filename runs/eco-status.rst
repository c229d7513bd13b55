STATUS.result_waiting in metal on the routed top (top-20-status)
================================================================

Release 2.1 adds STATUS[2], result waiting, and makes it in metal and vias
alone with release 2.0's spare cells. The change is made as an ECO on
top-20, the routed top of release 2.0. ``eco/status/rtl.patch`` and
``eco/status/tb.patch`` are applied to a copy under ``build/status/src``, and
every result of the ECO lands under ``build/status/fvit_top``. The lane is
release 2.0's lane-4, unchanged.

What the patch adds
-------------------

One register, ``u_axi_regs.result_waiting_flop``, sampled on ``clk`` without
reset, and one more term in the STATUS case of the read multiplexer. The
patched top synthesizes to 9,524 cells with the released script, against
9,518 for release 2.0, with exactly one register more. That synthesis is only
the reference of sign-off's ``equiv`` check. No cell of it enters the layout.

How the ECO works
-----------------

``make status-eco`` runs ``eco/status/eco.tcl`` on ``build/fvit_top/final.odb``
in about 15 s on 8 threads. Its log::

   eco: read data bit 2 captures _03218_ on _10531_/B2
   eco: STATUS at 0x004, decode -, its complement _03198_
   eco: res_valid leaves u_collector.res_valid$_DFFE_PP_ on net339
   eco: spare group 10 at (378.84, 221.94) um, 102.5 um from the 5 pins
   ...
   [INFO DRT-0199]   Number of violations = 0.
   eco: after, setup 34.23 ps, hold 10.16 ps

Every name in it was found by query (doc/plan.rst, Release 2.1). The read
term is the one input of the capture gate ``_10531_`` (AO32) whose cone reads
the address ports and neither the handshake nor the register. The decode's
complement, ``_03198_`` (OR4), is the only net of the three read data cones
that is low at address 0x004 alone, out of all 4,096 addresses. No net of
the true polarity exists, so the OAI22 takes the complement.

Spares and connections
----------------------

Group 10 is the unused group with the least summed distance to the five pins
that the fix joins. Both cells come from it. Distances are Manhattan, between
cell centres:

.. list-table::
   :header-rows: 1

   * - Spare
     - Place (um)
     - To the capture gate ``_10531_``
     - Other distances
   * - ``spare_10_oai22`` (OAI22x1)
     - 379.2, 222.1
     - 15.7 um
     - 6.3 um to the decode's OR4, 29.8 um to the AND4 of the term's
       complement
   * - ``spare_10_flop1`` (SDFHx1)
     - 377.6, 222.1
     - 14.1 um
     - 35.9 um to the collector's ``res_valid`` register

The fix's list (``eco_list.txt``)::

   spare spare_10_flop1 SDFHx1_ASAP7_75t_R CLK=clknet_leaf_101_clknet_top_tap QN=spare_10_flop1_scan_qn D=net339 SE=net532 SI=net1200
   spare spare_10_oai22 OAI22x1_ASAP7_75t_R A1=_03217_ A2=spare_10_tie_low B1=_03198_ B2=spare_10_flop1_scan_qn Y=eco_status_read_term
   moved _10531_ B2 _03218_ eco_status_read_term

.. list-table:: Nets whose pins changed, with their routed length after the ECO
   :header-rows: 1

   * - Net
     - Change
     - Wire (um)
   * - ``net339`` (``res_valid``)
     - gains ``spare_10_flop1/D``
     - 58.9
   * - ``spare_10_flop1_scan_qn``
     - gains ``spare_10_oai22/B2``, keeps the next flop's SI
     - 1.8
   * - ``_03198_`` (STATUS decode, complement)
     - gains ``spare_10_oai22/B1``
     - 24.9
   * - ``_03217_`` (read term, complement)
     - gains ``spare_10_oai22/A1``
     - 29.6
   * - ``_03218_`` (read term)
     - loses ``_10531_/B2``, keeps only its inverter's output
     - 0
   * - ``eco_status_read_term`` (new)
     - ``spare_10_oai22/Y`` to ``_10531_/B2``
     - 16.0
   * - ``spare_10_tie_high``
     - loses the OAI22's four inputs
     - 2.4
   * - ``spare_10_tie_low``
     - loses the flop's D, gains ``spare_10_oai22/A2``
     - 4.6

The only released pin that moved is ``_10531_/B2``. The inverter ``_10530_``
that drove the old term stays in place with no load. The flop kept its SI,
SE and clock, so the chains and the clock tree are those of release 2.0.

Timing of the new paths
-----------------------

The flop's hold at FF was 48.3 ps on placement estimates, above the stage's
10 ps margin, so no spare buffer was put in front of D. After routing, the
stage's own extraction gave (worst over the session's SS and FF corners):

.. list-table::
   :header-rows: 1

   * - Pin
     - Setup (ps)
     - Hold (ps)
   * - ``spare_10_flop1/D``, from ``u_collector.res_valid``
     - 599.3
     - 45.0
   * - ``spare_10_oai22/B2``, the flop into read data bit 2
     - 461.7
     - 70.2
   * - ``spare_10_oai22/B1``, the STATUS decode
     - 450.9
     - 90.8
   * - ``spare_10_oai22/A1`` and ``_10531_/B2``, the old term
     - 299.4
     - 118.0 and 70.2

The top's worst setup path is unchanged. Sign-off's ``slack`` check on the
working build (``--only`` timing checks) read ``win_valid`` into
``u_dispatch.bases_low[59]`` at +37.0 ps and hold at +9.9 ps at FF, as in
release 2.0. The stage's own session read 34.2 and 10.2 ps. The flat figures
of the release run are in runs/release-2.1.rst.

Flat timing of the fix's paths
------------------------------

``make status-paths`` times both levels flat on the hand-off views (the 2.1
top's and release 2.0's lane), at SS and FF in both modes, through every pin
that the fix connected, found from its list. Worst slack through each pin in
the functional mode, on the working build (ps):

.. list-table::
   :header-rows: 1

   * - Path
     - Setup at SS
     - Hold at FF
   * - ``u_collector.res_valid`` into ``spare_10_flop1/D``
     - 603.5
     - 43.8
   * - ``spare_10_flop1/QN`` through ``spare_10_oai22/B2`` into
       ``u_axi_regs.read_data[2]``
     - 465.1
     - 69.3
   * - STATUS decode, ``s_axi_araddr[8]`` (setup) and ``s_axi_araddr[3]``
       (hold) through ``spare_10_oai22/B1``
     - 458.9
     - 88.1
   * - old term through ``spare_10_oai22/A1`` and ``_10531_/B2`` (from
       ``u_axi_regs.model_address[2]``)
     - 306.1
     - 69.3

The flop-to-read path crosses from ``clk`` to ``clk_axi``, whose tree is
built about 90 ps shorter, and keeps 465 ps at SS. Across the whole die the
flat check gave setup +46.4 ps at SS and hold +10.1 ps (func) and +8.6 ps
(shift) at SS and +9.1 ps at FF, against +46.4, +9.6, +9.3 and +9.1 ps on
release 2.0. The port path of least hold at SS, ``win_data[67]`` into the
dispatcher, moved by the reference of its budget alone: the clock arrival
that its input delay counts from, that of the register nearest the mean
arrival, is 403.84 ps in 2.1 against 404.52 ps in 2.0, and its data and
capture clock are the same to 0.01 ps. Which register that is was not
traced.

Abstract
--------

The 2.1 top's LEF equals release 2.0's (``lef_compare.txt``: 410 pins, 0
changed, the same outline and the same obstructions on 17 layers), byte for
byte. The comparison script lists pins by edge from pins on the outline, and
the top's pins stand 0.1 um inside it, so pin order is covered here by the
identical pin shapes.

ECO figures
-----------

Sign-off's ``frozen`` check on the working build (``--only
equiv,frozen,goals,rtl``), 12 of 12 items::

   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 8

So the router rerouted the eight nets whose pins changed and no other. The
plan's bound is 9, one more for a hold buffer that was not needed.

GDS layers
----------

``make status-gds-compare`` compares release 2.0's top GDS with 2.1's layer
by layer (``scripts/gds_layers.py``)::

   PASS gds_lane/fvit_lane: identical in both, with its 227 child cells
   PASS gds_lane_file/build/fvit_lane/final.gds: build/fvit_lane/final.gds equals fvit_lane in build/status/fvit_top/final.gds
   PASS gds_cells: 0 cell instances removed, 0 added or moved, 0 cell definitions changed among 2625668 instances
   figures gds_layers: 11 of 47 layers changed: M1 drawing (19/0), M2 drawing (20/0), V1 drawing (21/0), V2 drawing (25/0), M3 drawing (30/0), V3 drawing (35/0), M4 drawing (40/0), V4 drawing (45/0), M5 drawing (50/0), V5 drawing (55/0), M6 drawing (60/0)
   PASS gds_base_layers: 0 base layers changed, 11 metal and via layers changed

The masks that change are M1 to M6 and V1 to V5. M6 and V5 change only by
removal: ``net339`` had one M6 segment in release 2.0, and the ECO routes on
M2 to M5. V6, M7, V7, M8, V8 and M9, every base layer and the lane's GDS are
those of release 2.0.

DRC windows
-----------

Sign-off's ``drc`` at the top runs the kit's deck on a draw of 665 of the
die's 3,321 windows (81 by 41, about 10 um square). ``make
status-drc-windows`` lists the windows that the changed nets' wires cross
and looks each one up in the draw of the whole ``fvit_top_status`` run on
the working build::

   window     box_um                             drawn            wiring nets
    34,21     (338.867,206.748;348.833,216.593)  window9.gds      same    net339
    35,21     (348.833,206.748;358.800,216.593)  window30.gds     changed net339
    36,21     (358.800,206.748;368.767,216.593)  window4.gds      changed _03198_ _03217_ net339
    37,21     (368.767,206.748;378.733,216.593)  window15.gds     changed _03198_ net339
    38,21     (378.733,206.748;388.700,216.593)  not drawn        changed net339
    39,21     (388.700,206.748;398.667,216.593)  window160.gds    changed net339
    36,22     (358.800,216.593;368.767,226.438)  window28.gds     changed _03217_ _03218_ eco_status_read_term
    37,22     (368.767,216.593;378.733,226.438)  window23.gds     changed _03198_ _03217_ eco_status_read_term net339 spare_10_flop1_scan_qn spare_10_tie_high spare_10_tie_low
    38,22     (378.733,216.593;388.700,226.438)  window46.gds     changed _03198_ _03217_ eco_status_read_term spare_10_flop1_scan_qn spare_10_tie_high spare_10_tie_low

The deck ran on eight of the nine windows and found nothing judged in them.
Window 38,21, where ``res_valid``'s new route runs on M4 and M5 towards its
buffer, was not drawn, so its changed wiring was checked only by the
router's own rules (0 violations after detailed routing). Release 2.0's
draw, read the same way, also left out 38,21 and covered the other eight.
Window 34,21 holds
a piece of ``res_valid`` whose wiring is the same as in release 2.0. The
window grid is not written by sign-off; the script infers it from the drawn
windows' files and checks it against the count in the run's report.

Equivalence
-----------

``make equiv-status`` proves the ECO netlist equal to the patched RTL::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free ...

With release 2.0's synthesis stages as hints, and again with the patched
synthesis's stages, the same proof ended INCONCLUSIVE ("no relation between
the registers was found"), because the first describe the unpatched RTL and
the second other gates than the layout's. Without hints it passes in about
10 s, so the target gives none. The same job on a copy of the ECO netlist
with ``_10531_/B2`` put back on ``_03218_``, the spare pins connected and no
released pin moved (design review T2), ended NOT-EQUIVALENT (exit 1).
Sign-off's ``equiv`` (against the patched synthesis) and ``rtl`` (against the
patched RTL) passed as well.

What failed on the way
----------------------

- The first group search found no unused group, because it took a spare
  flop's SI and SE, which are on its chain, for inputs that must be tied.
  Only a flop's D is now required on a tie net.
- Reconnecting a spare stopped with ODB-0370: the spares and their tie nets
  are dont_touch. The stage lifts dont_touch for each connection and sets it
  again.
- The first routing, on the released stage's M2 to M7, took ``net339`` and
  ``_03217_`` up to M7, which changed V6 and M7 as well. The ECO's signal
  layers are now M2 to M5.

What is not checked
-------------------

- M6 and V5 change by the removal of one segment. Keeping them would need
  the router to keep part of ``net339``'s wire, which it does not do.
- The released inverter ``_10530_`` now drives a net with no load. It is
  correct logic with nothing after it, and it stays, since no cell may be
  removed.
