===============================
Ferrierite-VIT integration
===============================

Ferrierite-VIT is delivered as one hardened block, ``fvit_top``, shaped as an
L around the host DMA and PCIe controller. It contains eight copies of the
hardened lane ``fvit_lane`` and the top logic. The chip sees one clock input,
two reset inputs, the three streams, an AXI4-Lite register port with its own
forwarded clock, and the scan ports. Port lists, beat formats, registers and
port budgets are in the Ferrierite-VIT interface specification. Measured
figures come from the signed-off layouts (top-18 with lane-2), whose records
are under ``runs/``.

Placement in the chip
=====================

The block's bounding box is 807.3 by 403.65 um, less its northeast quarter of
403.65 by 201.825 um, which is left to the host DMA and PCIe controller. The
L covers 244,400 um2.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Edge
   * - ``ev_*``
     - west edge, at mid-height
   * - ``win_*``
     - south edge, under the inner corner
   * - ``res_*``, ``s_axi_*``, ``axi_clk``
     - vertical notch edge, just above the inner corner
   * - ``clk``
     - inner corner of the notch

The block routes signals on M1 to M7. M8 and M9 carry its power grid over the
whole outline, with straps of 1.6 um every 6 um for each net. The chip must
feed it through bumps of at least 16 um that land on those M9 straps, at the
places that ``signoff/fvit_top.bumps.toml`` lists (``make bumps`` writes them
from the grid), or more densely. The bumps stand in 20 columns, one on each
lane's vertical centre line and the others evenly between them, 34.2 to
41.7 um apart; along each column VDD and VSS alternate every 20 um, so each
net has a bump every 40 um, and the pattern moves by 20 um from one column to
the next. A lane draws its current along its centre line, so a bump column
of each net must stay on it. The block's own drop must stay within 3% per
rail, shared as 1% inside the lanes and 2% at the top. With that pattern
sign-off measured 1.32% on VDD and 1.63% on VSS at the top (top-18), and
0.44% on VDD and 0.42% on VSS inside a lane (lane-2).

Clocking
========

``clk`` is the only clock input, 1.2 GHz. The block divides it by two inside
to make ``clk_axi`` and forwards that clock on ``axi_clk``. The host's
AXI4-Lite master must run on ``axi_clk`` (or on a clock with the same edges)
and meet the 750 ps budgets against it. No path in the block is asynchronous.

Insertion delay from the ``clk`` pin to every flop and SRAM clock pin is at
most 650 ps at the slow corner, to match the neighbouring blocks, and at most
450 ps on the divided clock. Skew stays within 60 ps inside a lane and 120 ps
across the lanes and top.

Insertion delay
---------------

``clk`` enters at the inner corner of the notch. The trunk along the spine
takes it to each lane's clock pin, at the middle of the lane's spine edge,
and balances the eight pins against each other. Inside a lane the register
tree carries it on to the flops and to the nine SRAM clock pins, which hang
on that tree, so every copy adds the same delay. The top's flops get delay
to match the lanes' mean arrival, and ``clk_axi`` is rooted near the corner.

The figures come from ``make handoff`` at commit af57f19, flat with the
hand-off netlists and SPEF of lane-2 and top-18, in the functional mode. The
same run on the sign-off run's own netlists and SPEF (``FLAT_SOURCE=final``,
commit 06f413e) gave the same figures. They are late arrivals from the
``clk`` port with the 5% late derate. A lane's clock pin has no timing node
of its own in the flat design, so it is read at the first cells inside the
lane. Skew is the spread of late arrivals, within a lane over its flops and
SRAMs.

.. list-table:: Lanes at SS (ps)
   :header-rows: 1

   * - Lane
     - Clock pin
     - SRAM clock pins
     - Flops
     - Skew
   * - ``u_lane0``
     - 257.8
     - 515.1 to 534.6
     - 494.6 to 520.8
     - 39.9
   * - ``u_lane1``
     - 251.1
     - 509.7 to 529.2
     - 489.2 to 515.4
     - 39.9
   * - ``u_lane2``
     - 244.6
     - 504.1 to 523.5
     - 483.6 to 509.8
     - 39.9
   * - ``u_lane3``
     - 254.6
     - 513.9 to 533.4
     - 493.4 to 519.6
     - 39.9
   * - ``u_lane4``
     - 253.7
     - 512.6 to 532.1
     - 492.1 to 518.3
     - 39.9
   * - ``u_lane5``
     - 252.8
     - 510.0 to 529.5
     - 489.5 to 515.7
     - 39.9
   * - ``u_lane6``
     - 250.3
     - 509.2 to 528.7
     - 488.7 to 514.9
     - 39.9
   * - ``u_lane7``
     - 256.6
     - 515.7 to 535.2
     - 495.3 to 521.5
     - 39.9
   * - Top, ``clk``
     -
     -
     - 497.2 to 523.0
     - 25.9
   * - Top, ``clk_axi``
     -
     -
     - 417.6 to 420.7
     - 3.0

.. list-table:: Lanes at FF (ps)
   :header-rows: 1

   * - Lane
     - Clock pin
     - SRAM clock pins
     - Flops
     - Skew
   * - ``u_lane0``
     - 162.8
     - 307.7 to 318.6
     - 295.6 to 309.1
     - 23.0
   * - ``u_lane1``
     - 157.9
     - 303.5 to 314.3
     - 291.3 to 304.9
     - 23.0
   * - ``u_lane2``
     - 152.1
     - 298.0 to 308.9
     - 285.9 to 299.5
     - 23.0
   * - ``u_lane3``
     - 159.8
     - 305.6 to 316.5
     - 293.5 to 307.1
     - 23.0
   * - ``u_lane4``
     - 159.3
     - 304.9 to 315.8
     - 292.8 to 306.3
     - 23.0
   * - ``u_lane5``
     - 160.3
     - 305.2 to 316.1
     - 293.1 to 306.7
     - 23.0
   * - ``u_lane6``
     - 156.9
     - 302.6 to 313.4
     - 290.4 to 304.0
     - 23.0
   * - ``u_lane7``
     - 162.4
     - 308.1 to 318.9
     - 296.0 to 309.5
     - 23.0
   * - Top, ``clk``
     -
     -
     - 266.9 to 277.9
     - 11.0
   * - Top, ``clk_axi``
     -
     -
     - 214.9 to 218.4
     - 3.5

The lane clock pins lie within 13.2 ps of each other at SS. Each lane's own
tree is the same in every copy, so its skew is the same too, and the SRAMs
are the latest pins of every lane, up to 13.8 ps after the latest flop.

Against the specification's limits, at SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit (ps)
     - Measured (ps)
   * - Latest flop or SRAM clock pin on ``clk``
     - 650
     - 535.2 (``u_lane7/u_pore_model0``)
   * - Latest flop on ``clk_axi``
     - 450
     - 420.7
   * - Skew within each lane
     - 60
     - 39.9
   * - Skew across the lanes and top, 76,044 clock pins
     - 120
     - 51.6

``build/fvit_top/views/insertion.rpt`` gives these tables and the early and
late arrival of all 72 SRAM clock pins at both corners.
``build/fvit_top/views/insertion.csv`` holds, for each corner, a row for
each lane clock pin and each SRAM clock pin, and the earliest and latest flop
of each lane and of the top on ``clk`` and ``clk_axi``, each with its pin
name and its early and late arrival.

Reset sequence
==============

Both reset inputs are active low and asynchronous. They are released through
synchronizers inside the block, so the chip need not align them to a clock.

#. Start ``clk`` and hold ``rst_n`` and ``axi_rst_n`` low together for at
   least four ``clk`` cycles. This is the power-on reset. It clears the
   configuration registers, and ``axi_clk`` is stopped while it lasts.
#. Release both, in either order. ``axi_clk`` starts as soon as either rises.
#. The AXI port first takes a transfer at the fourth ``clk_axi`` edge at
   which ``axi_rst_n`` is high, and the streams first take a beat at the
   fourth ``clk`` edge after ``rst_n`` rises. STATUS[1] reads 1 until the main reset ends.

Later, either reset can be used alone. ``axi_rst_n`` alone resets only the
AXI interface, and the filter runs on. ``rst_n`` alone clears the streams,
lanes and counters and drops every open chunk without a result, but keeps the
configuration and the pore model. CTRL.run also survives it, so the block
takes new chunks straight after a main reset with the old settings.

Programming
===========

When the supply comes up, the pore model is undefined and CTRL.run is clear
after the power-on reset, so the block takes no chunk until it is programmed.
The model's contents survive every reset, the power-on reset included.

#. Wait for ``rst_n`` to be released and STATUS to read 0x1 (drained, main
   reset inactive).
#. Write COSTS and THRESHOLD.
#. Write 0 to MODEL_ADDR, then write the 4,096 pore-model entries to
   MODEL_DATA in order. MODEL_ADDR increments after each accepted write.
   Every response must be OKAY.
#. Set CTRL.run.

For example, a model in which 6-mer AAAAAA (k = 0) has mean 0x3A0 and spread
code 5 starts with the write 0x3A05 to MODEL_DATA.

Reloading the pore model
------------------------

A reload goes through the drained state, so no window ever aligns with a
mixed table.

#. Clear CTRL.run. The block finishes every chunk whose header it has taken,
   including the rest of a chunk in progress and a chunk whose header it
   takes up to two ``clk`` edges after the write, and takes no new header
   after that.
#. Keep taking results on ``res_*`` and poll STATUS until drained reads 1.
#. Write MODEL_ADDR and the new entries. A partial reload must write whole
   groups of four, starting at a multiple of four.
#. Set CTRL.run.

A MODEL_DATA write outside the drained state, or during the main reset, ends
with SLVERR, sets ERRORS[4] and changes nothing. If the AXI reset hits during
a reload, read MODEL_ADDR to find where to resume.

Errors
------

ERRORS holds sticky flags for framing errors on either stream, dropped
windows, broken chunks and refused model writes. Write ones to clear them.
FRAMING and DROPPED count the same events and saturate, and CHUNKS and WINDOWS
count results and aligned windows. A chunk that is broken still produces a
result, with the error bit set, so the host sees one result for every chunk
header the block took.

Test
====

Scan uses 16 chains on ``scan_in`` and ``scan_out``, shifted at 200 MHz with
``scan_en`` and ``test_mode`` high. ``test_mode`` holds the clock divider
open and keeps every derived reset inactive, so the whole block shifts on
``clk``. Both inputs must be low in functional mode.

Hand-off views
==============

``make views`` writes the hand-off views of both levels from the routed
databases into ``build/fvit_top/views/`` and ``build/fvit_lane/views/``. It
runs after ``make gds`` and never rebuilds a layout. Each group of views is
written again only when the content of its inputs changes. The figures below
come from ``make views`` at commit 42406cf on lane-2 and top-18.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - View
     - Files (``NAME`` is ``fvit_top`` or ``fvit_lane``)
     - Contents
   * - GDS
     - ``NAME.gds``
     - the final layout, with the lanes merged into the top
   * - LEF abstract
     - ``NAME.lef``
     - outline, pins, supply pins and obstructions
   * - Liberty
     - ``NAME_SS.lib``, ``NAME_TT.lib``, ``NAME_FF.lib``, and at the top
       ``fvit_top_shift_SS.lib``, ``fvit_top_shift_TT.lib``,
       ``fvit_top_shift_FF.lib``
     - port timing of the level, one corner a file, and of the top in scan
       shift
   * - Netlist
     - ``NAME.v``
     - the final netlist without fill and tap cells
   * - Power-connected netlist
     - ``NAME_pwr.v``
     - the same netlist with VDD and VSS on every cell, SRAM and lane, for LVS
   * - SPEF
     - ``NAME_SS.spef``, ``NAME_TT.spef``, ``NAME_FF.spef``
     - extracted wires of the level
   * - SDC
     - ``NAME.func.sdc``, ``NAME.shift.sdc``
     - the constraints of each mode after the clock tree

Timing across both levels is given flat, with each lane's SPEF read at its
instance path (``read_spef -path u_lane3 fvit_lane_SS.spef``), because the
top's Liberty view leaves out the paths inside the lanes.

Top abstract
------------

The top is an L, a 2:1 rectangle of 807.3 by 403.65 um less its northeast
quarter. LEF gives a macro only a rectangular ``SIZE``, and the ASAP7
technology LEF defines no OVERLAP layer, so the abstract states the L through
its obstructions. ``SIZE`` is the bounding box. Every base layer and M1 to M7
are obstructed over the L alone, as two rectangles (0, 0 to 807.3, 201.825
and 0, 201.825 to 403.65, 403.65), and the notch is free on every layer. A
chip floorplan that keeps other cells out of a block's whole ``SIZE`` must
therefore be told that the notch is open.

The signal pins are the top's own pin shapes on M4 and M5, on the edges that
the placement table gives. The supply pins ``VDD`` and ``VSS`` are the top's
M8 and M9 straps, 1.6 um wide every 6 um for each net, so a bump lands on its
net's M9 straps as described under Placement in the chip. The script that
writes the abstract reads the routed database and stops unless the die has
the plan's shape.

Liberty views
-------------

Each level's Liberty views are written at SS, TT and FF, each corner in a
session of its own, from the functional constraints without a driving cell on
the inputs. Writing several corners in one session would give every view the
slow delays and hide hold misses at the top, and a driving cell would be
counted again into every arc. The top's views are timed on the top's hand-off
SPEF of the same corner, with the lanes as macros timed by their own views.

The top's views are also written in the shift mode, as
``fvit_top_shift_SS.lib``, ``fvit_top_shift_TT.lib`` and
``fvit_top_shift_FF.lib``, from the shift constraints in the same way. They
differ from the functional views in two ways. The resets have no checks,
since ``test_mode`` holds the derived resets off, and the AXI output arcs
change (the early arc of ``s_axi_rvalid`` at SS is 563.3 ps in place of
728.8 ps). Inside them the lanes keep their functional views, which already
carry the scan ports' arcs.

In the top's views every port check and output arc refers to ``clk``. The AXI
ports are checked against ``clk`` as well, because ``clk_axi`` is generated
from it, and ``axi_clk`` has a combinational arc from ``clk`` (380 to 520 ps
at SS, by slew and load).

The lane's constraints give each link 150 ps inside the lane, and the lane's
views show what the layout reached against that budget. The lane is a 115.236
by 171.72 um block with its signal and clock pins on one 115.236 um edge, the
spine edge, and its clock pin at the middle of that edge. Its supply pins are
its M6 power straps, which the top reaches from M8 and M9 through stacked
vias. It uses M1 to M6, so the top may cross it on M7, vertically only. Lanes
are placed at R0 in the bottom row and mirrored about X in the northwest
quarter, never rotated, so the same abstract serves every copy.

Parasitics
----------

The SPEF files are extracted from the final DEF with the ASAP7 platform's
extraction rules, in the same way as sign-off, with cut resistances of 17.2
ohm (V1 to V3), 11.8 ohm (V4, V5), 8.2 ohm (V6, V7) and 6.3 ohm (V8, V9) and a
coupling threshold of 0.1 fF. Those rules hold one process model only, so
``NAME_SS.spef``, ``NAME_TT.spef`` and ``NAME_FF.spef`` carry the same RC, and
the corners differ in their Liberty alone. We do not scale the wires for a
slow or fast corner. Each file equals sign-off's extraction of the same
layout except for its date line.

The top's SPEF ends at the lane pins. Timed at the top alone, the lanes are
macros with their Liberty views. Timed flat, each lane's netlist and SPEF are
read under its instance.

Netlists
--------

``NAME.v`` is the netlist that the flow writes with the final layout.
``NAME_pwr.v`` is written from the same database with supply connections. Fill
and tap cells are left out of both, because the kit's netlists hold no devices
for them. The script that writes ``NAME_pwr.v`` stops if any supply pin of a
cell, SRAM or lane is not on ``VDD`` or ``VSS``. At the top, each of the eight
lanes has its ``VDD`` and ``VSS`` pins in the netlist.

Constraints
-----------

The SDC views are written by the timer after the clock tree, from the mode's
constraints and the SS parasitics. They hold propagated clocks, port delays
as numbers, uncertainty, derates, case analysis and the design rules, in ps
and fF, and source no other file. Each port delay counts from a
``-reference_pin``, the register clock pin nearest the mean clock arrival.
The constraints under ``constraints/`` stay the source, and these files are
only their record for one layout.

Read back in OpenSTA with the view netlists and the SS SPEF, every SDC view
ran without an unknown command or an unmatched object, and ``check_setup``
reported the same items as for the source constraints. The slack came out as
follows.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level and mode, SS
     - Setup, views (ps)
     - Setup, sign-off (ps)
     - Hold, views (ps)
     - Hold, sign-off (ps)
   * - ``fvit_lane`` func
     - 12.4
     - 12.6
     - 3.5
     - 3.7
   * - ``fvit_lane`` shift
     - 2,837.4
     - 2,837.6
     - 3.5
     - 3.7
   * - ``fvit_top`` func
     - 44.5
     - 44.5
     - 17.2
     - 17.2
   * - ``fvit_top`` shift
     - 614.7
     - 614.7
     - 14.6
     - 17.5

Note that the timer that writes the views and sign-off's timer may pick
different reference registers, because several registers lie within a
fraction of a picosecond of the mean. In the top's shift mode the view names
``g_link[3].u_link.result_data[22]`` where sign-off took
``g_link[2].u_link.result_data[62]``, which moves the input hold checks by
about 3 ps. The lane's views and sign-off also took different registers.

Port budgets
============

Every link between the top and a lane runs flop to flop in one cycle of
``clk``. The lane is built against one set of constraints for all eight
copies. They give the top's side of each link 658 ps, which leaves the lane
150 ps of the 833 ps cycle once the 25 ps setup uncertainty is taken, and
they assume at least 20 ps outside an input and 0 ps outside an output for
hold. The copies stand at different distances from the top logic, so the
top's side differs from lane to lane. The per-lane budgets give that side as
it was measured, and what it leaves each lane.

Each port is timed at the leaf pins of its net just inside the lane, in flat
timing of both levels with their extracted parasitics. Setup comes from SS
and hold from FF, in the functional mode. The scan ports are given in the
shift mode, where they carry data. Every figure counts from the mean clock
arrival at the lane's flops, midway between early and late, which is the
reference of the lane's own budgets.

For an input, the top's side is the arrival at the lane's pin, and the
budget is the cycle less the uncertainty and the top's side. The lane's side
is what the lane spends of that budget, and the rest is the slack. For an
output, the lane's side is measured and the top's side is the remainder. For
example, ``ld_data[17]`` of ``u_lane3`` arrives 513.2 ps after the lane's
mean clock arrival. That leaves the lane 833 - 25 - 513.2 = 294.8 ps, of which
its input flop takes 134.9 ps, so the slack is 159.9 ps and the lane has
144.8 ps more than the 150 ps it was built for.

The figures below come from ``make handoff`` at commit af57f19, on the
hand-off netlists and SPEF of lane-2 and top-18. Each row is the port with the least slack in its group, in the
lane where that slack is smallest.

.. list-table:: Setup at SS
   :header-rows: 1

   * - Ports
     - Mode
     - Worst lane (port)
     - Top's side (ps)
     - Lane's side (ps)
     - Slack (ps)
     - Budget (ps)
     - Beyond the plan (ps)
   * - ``ld_valid``, ``ld_data``
     - func
     - ``u_lane3`` (``ld_data[17]``)
     - 513.2
     - 134.9
     - 159.9
     - 294.8
     - 144.8
   * - ``ld_credit``
     - func
     - ``u_lane3``
     - 336.1
     - 151.2
     - 320.7
     - 471.9
     - 321.9
   * - ``rs_valid``, ``rs_data``
     - func
     - ``u_lane4`` (``rs_data[18]``)
     - 438.6
     - 138.0
     - 231.4
     - 369.4
     - 219.4
   * - ``rst_n``
     - func
     - ``u_lane5``
     - 516.8
     - 121.1
     - 170.1
     - 291.2
     - 141.2
   * - ``scan_in``, ``scan_out``
     - shift
     - ``u_lane6`` (``scan_out[1]``)
     - 2382.9
     - 138.8
     - 2453.3
     - 2592.1
     - -382.9

.. list-table:: Hold at FF
   :header-rows: 1

   * - Ports
     - Mode
     - Worst lane (port)
     - Top's side (ps)
     - Lane's side (ps)
     - Slack (ps)
     - Beyond the plan (ps)
   * - ``ld_valid``, ``ld_data``
     - func
     - ``u_lane6`` (``ld_data[35]``)
     - 81.3
     - 5.7
     - 79.1
     - 61.3
   * - ``ld_credit``
     - func
     - ``u_lane7``
     - 47.0
     - 22.2
     - 61.1
     - 47.0
   * - ``rs_valid``, ``rs_data``
     - func
     - ``u_lane3`` (``rs_data[63]``)
     - 38.2
     - 26.9
     - 57.1
     - 38.2
   * - ``rst_n``
     - func
     - ``u_lane6``
     - 89.5
     - 0.8
     - 82.3
     - 69.5
   * - ``scan_in``, ``scan_out``
     - shift
     - ``u_lane2`` (``scan_in[0]``)
     - 93.9
     - -1.2
     - 84.6
     - 73.9

For hold, the slack is the top's and the lane's sides less the 8 ps hold
uncertainty, and the last column compares the top's side with the 20 ps or
0 ps that the lane assumes. Every port of every copy has at least 38.2 ps
more delay outside the lane than the lane's constraints assume, so the
lane's own hold checks at its ports are on the safe side. A negative lane's
side means that the path inside the lane is shorter than the capture flop's
hold time and its clock's lateness against the mean.

The worst setup slack of each group, and in brackets the budget, in every
lane:

.. list-table:: Setup slack and budget at SS by lane (ps)
   :header-rows: 1

   * - Lane
     - ``ld_*`` in
     - ``ld_credit``
     - ``rs_*``
     - ``rst_n``
     - Scan, shift
   * - ``u_lane0``
     - 167.8 (285.7)
     - 419.3 (563.8)
     - 254.5 (394.8)
     - 293.5 (412.7)
     - 2515.9 (2646.9)
   * - ``u_lane1``
     - 190.5 (314.9)
     - 500.0 (650.6)
     - 420.5 (571.9)
     - 306.6 (418.8)
     - 2510.7 (2655.7)
   * - ``u_lane2``
     - 238.5 (356.8)
     - 512.6 (656.5)
     - 314.8 (465.9)
     - 287.4 (398.8)
     - 2505.8 (2650.2)
   * - ``u_lane3``
     - 159.9 (294.8)
     - 320.7 (471.9)
     - 251.9 (401.0)
     - 294.7 (407.3)
     - 2464.8 (2609.0)
   * - ``u_lane4``
     - 174.7 (283.9)
     - 327.6 (467.4)
     - 231.4 (369.4)
     - 238.2 (360.4)
     - 2478.6 (2619.4)
   * - ``u_lane5``
     - 189.0 (306.2)
     - 371.3 (518.7)
     - 284.6 (427.4)
     - 170.1 (291.2)
     - 2464.0 (2595.4)
   * - ``u_lane6``
     - 249.7 (365.7)
     - 498.7 (639.8)
     - 433.1 (583.5)
     - 346.1 (462.4)
     - 2453.3 (2592.1)
   * - ``u_lane7``
     - 256.6 (368.7)
     - 523.4 (665.4)
     - 431.2 (556.5)
     - 286.6 (399.9)
     - 2604.3 (2750.9)

.. list-table:: Hold slack at FF by lane (ps)
   :header-rows: 1

   * - Lane
     - ``ld_*`` in
     - ``ld_credit``
     - ``rs_*``
     - ``rst_n``
     - Scan, shift
   * - ``u_lane0``
     - 134.2
     - 114.5
     - 84.6
     - 95.0
     - 94.6
   * - ``u_lane1``
     - 101.4
     - 68.9
     - 62.8
     - 95.9
     - 97.0
   * - ``u_lane2``
     - 96.7
     - 69.9
     - 57.3
     - 101.9
     - 84.6
   * - ``u_lane3``
     - 129.3
     - 159.9
     - 57.1
     - 98.7
     - 98.5
   * - ``u_lane4``
     - 138.3
     - 167.2
     - 134.6
     - 120.8
     - 105.1
   * - ``u_lane5``
     - 122.7
     - 127.5
     - 105.1
     - 150.9
     - 144.3
   * - ``u_lane6``
     - 79.1
     - 68.2
     - 60.1
     - 82.3
     - 103.1
   * - ``u_lane7``
     - 91.3
     - 61.1
     - 60.3
     - 98.1
     - 94.2

The lane's side of an output reads up to 160.0 ps in flat timing
(``rs_data[17]`` of ``u_lane1``), a little over the 150 ps plan. It counts
the launch flop's late clock arrival against the mean, and in flat timing
that arrival carries the trunk's derate as well, which the lane alone does
not see. The top's side leaves every output of the result bus and the
credit at least 369 ps, so this costs nothing at the top.

In the shift mode, the lanes' scan outputs end the chains at the block's
``scan_out`` ports, which keep 2000 ps for the chip outside. The top's side
of those links is therefore 2224 to 2383 ps, up to 383 ps more than the
2000 ps that the lane's shift constraints leave outside. At 200 MHz this
still leaves every lane at least 2592 ps, against 139 to 147 ps used.

Budget files
------------

``make budgets`` writes one SDC per lane and mode into
``build/fvit_top/views/budgets/``: ``u_laneN.sdc`` for the functional mode
and ``u_laneN.shift.sdc`` for the shift mode, each with every port's
``-max`` delay from SS and ``-min`` delay from FF. They take the place of
the port delays in the lane's own constraints and keep their reference
(``at_mean_arrival clk``). ``budgets.csv`` holds every port's figures and
``budgets.rpt`` the tables above for both modes and every group.

No flop at the top reads bits 35 to 61 of ``rs_data``, so they have no path
and keep the lane's own figures.

The files are budgets, not a copy of the flat paths. Timed alone with
``u_lane3.sdc`` and its own parasitics, the lane's port slacks differed
from the flat ones by up to 22 ps either way at SS (median 0.6 ps lower),
and by 9 ps lower to 13 ps higher at FF (median 2.7 ps lower). Alone, the
lane times its ports against one reference flop instead of the real launch
and capture flops. Flat timing stays the check of the links.

Flat timing
===========

Sign-off times the top with the lanes' Liberty views, which leave out the
paths inside the lanes, so the block is also timed flat. Both netlists are
linked with their hierarchy kept, the top's SPEF is read at the top and the
lane's SPEF at each of the eight instance paths, and the top's constraints
are read with the clock tree propagated. Each mode and corner is a session
of its own. ``make check-flat-timing FLAT_SOURCE=views`` (part of
``make checks``, which ``make signoff`` runs on the hand-off views) runs setup and hold at SS and FF in both modes, and fails on
any negative slack.

The figures below come from that run at commit af57f19, on the hand-off
netlists and SPEF of lane-2 and top-18. Its worst paths are kept in
``build/fvit_top/views/flat/MODE_CORNER/worst_paths.rpt``.

.. list-table:: Worst slack (ps)
   :header-rows: 1

   * - Mode
     - Setup, SS
     - Setup, FF
     - Hold, SS
     - Hold, FF
   * - ``func``
     - +18.5
     - +168.6
     - +1.9
     - +8.2
   * - ``shift``
     - +614.6
     - +723.0
     - +0.8
     - +8.2

The three worst paths of each check, by slack over every path group. The
worst setup path of the functional mode is inside the lanes, and every lane
has the same one, so the three rows are three copies of it. In the shift
mode the worst setup paths are the reset inputs, which are bounded by an
833 ps maximum delay. The worst hold paths at SS run from ``win_data`` into
the dispatcher, and at FF from one scan flop to the next inside the ACS
array of each lane.

.. list-table:: Worst paths
   :header-rows: 1

   * - Check
     - Mode
     - Startpoint
     - Endpoint
     - Slack (ps)
   * - Setup, SS
     - ``func``
     - ``u_lane1/gen_emission[6].u_emission.distance_scale[1]$_DFF_P_/QN``
     - ``u_lane1/gen_emission[6].u_emission.part[0][17]$_DFF_P_/D``
     - 18.5
   * -
     -
     - ``u_lane4/gen_emission[6].u_emission.distance_scale[1]$_DFF_P_/QN``
     - ``u_lane4/gen_emission[6].u_emission.part[0][17]$_DFF_P_/D``
     - 18.5
   * -
     -
     - ``u_lane5/gen_emission[6].u_emission.distance_scale[1]$_DFF_P_/QN``
     - ``u_lane5/gen_emission[6].u_emission.part[0][17]$_DFF_P_/D``
     - 18.5
   * - Setup, SS
     - ``shift``
     - ``axi_rst_n``
     - ``_16674_/A``
     - 614.6
   * -
     -
     - ``rst_n``
     - ``_16683_/A``
     - 645.2
   * -
     -
     - ``rst_n``
     - ``_16704_/B``
     - 645.2
   * - Hold, SS
     - ``func``
     - ``win_data[28]``
     - ``u_dispatch.bases_high[28]$_DFFE_PP_/D``
     - 1.9
   * -
     -
     - ``win_data[44]``
     - ``u_dispatch.bases_high[44]$_DFFE_PP_/D``
     - 2.9
   * -
     -
     - ``win_data[28]``
     - ``u_dispatch.bases_low[28]$_DFFE_PP_/D``
     - 3.7
   * - Hold, SS
     - ``shift``
     - ``win_data[28]``
     - ``u_dispatch.bases_high[28]$_DFFE_PP_/D``
     - 0.8
   * -
     -
     - ``win_data[44]``
     - ``u_dispatch.bases_high[44]$_DFFE_PP_/D``
     - 1.8
   * -
     -
     - ``win_data[28]``
     - ``u_dispatch.bases_low[28]$_DFFE_PP_/D``
     - 2.6
   * - Hold, FF
     - ``func``
     - ``u_lane0/u_acs.add_skip[181]$_DFF_P_/QN``
     - ``u_lane0/u_acs.add_step[182]$_DFF_P_/SI``
     - 8.2
   * -
     -
     - ``u_lane5/u_acs.add_skip[181]$_DFF_P_/QN``
     - ``u_lane5/u_acs.add_step[182]$_DFF_P_/SI``
     - 8.2
   * -
     -
     - ``u_lane2/u_acs.add_skip[181]$_DFF_P_/QN``
     - ``u_lane2/u_acs.add_step[182]$_DFF_P_/SI``
     - 8.2
   * - Hold, FF
     - ``shift``
     - ``u_lane0/u_acs.add_skip[181]$_DFF_P_/QN``
     - ``u_lane0/u_acs.add_step[182]$_DFF_P_/SI``
     - 8.2
   * -
     -
     - ``u_lane5/u_acs.add_skip[181]$_DFF_P_/QN``
     - ``u_lane5/u_acs.add_step[182]$_DFF_P_/SI``
     - 8.2
   * -
     -
     - ``u_lane2/u_acs.add_skip[181]$_DFF_P_/QN``
     - ``u_lane2/u_acs.add_step[182]$_DFF_P_/SI``
     - 8.2

With routed inputs the check copies each run's ``worst_paths.rpt`` (the
three worst paths of every path group in full, for setup and hold, headed by
the netlists and parasitics that were read) and ``worst_paths.csv`` (the
three worst of each check, as above) to
``build/fvit_top/views/flat/MODE_CORNER/``. ``FLAT_SOURCE=views`` times the
hand-off netlists and SPEF under ``build/fvit_lane/views/`` and
``build/fvit_top/views/`` in place of the sign-off ones.

Release 1.1
===========

Release 1.1 replaces only the top's views. Its GDS, netlists, SPEF, Liberty
and SDC are written by ``make views-matches`` at commit 29fcc9b with the same
scripts, from the ECO's database, under ``build/matches/fvit_top/views/``,
and its flat worst paths go to ``build/matches/fvit_top/views/flat/``. The
lanes' views are those of release 1.0.

The top's LEF abstract of 1.1 equals 1.0's apart from its header, so a chip
floorplan made for 1.0 takes 1.1 as it is. The port budgets and the insertion
report of 1.0 still describe the links and lanes, which did not change. The
33 added flops hang on two new leaves of the register block's branch, and
the latest of them is clocked at 524.5 ps at SS, inside the window of the
other top flops. Firmware that counts matches reads MATCHES at 0x038 in
place of the match bits of the result words.

Metal-only changes
==================

From release 2.0 both levels carry spare cells, so that a fix after the base
layers are taped out can be made in metal and vias alone. Each level has
groups of 15 spare cells (two scan flops, a regular and a low-threshold NAND2
and NOR2, two inverters, an AOI22, an OAI22, an XOR2, a BUFx2, a BUFx4 and a
tie-high and tie-low cell), 23 groups in each lane and 25 at the top. Every
register of either level lies within 20 um of a group. The Ferrierite-VIT
specification, Release 2.0, gives the contents and the grid.

Finding a spare
---------------

Every spare instance is named ``spare_<group>_<cell>``, with the group in two
digits from 00 at each level, for example ``spare_07_nand2_lvt`` or
``spare_12_flop1``. A group's position is the centre of the bounding box of
its 15 cells, so the groups can be listed from the routed database or the DEF
by name. Take the group nearest the logic that the fix changes. Every
register has one within 20 um, and a spare farther away costs more wire, about
15 ps for 20 um out and back at SS on top of the gate's own 70 to 100 ps. On a
path with little slack use the low-threshold gate (``nand2_lvt``,
``nor2_lvt``) before the regular one.

Using a gate
------------

Every input of a spare gate is tied, the NAND2s and the OAI22 to the group's
``spare_<group>_tie_high`` and the rest to ``spare_<group>_tie_low``, and
every output is unconnected. To use a gate, cut only the inputs that the fix
drives from their tie net, at that gate's pins, and connect its output to the
new net. The tie cell keeps driving the group's other inputs, and an input
that the fix does not need stays tied. For example, a NAND2 used as an
inverter keeps one input on the tie-high net.

Using a flop
------------

A spare flop is already on the ungated ``clk`` branch nearest it and in the
nearest scan chain, with D tied low. Only D and the functional load on its
output are rewired: cut D from the tie-low net and connect the new data, and
add the new loads to QN. SI, SE and CLK stay as they are. QN keeps driving the next scan input, so the flop
keeps its place in the chain and the chain lengths and order do not change.
``SDFHx1_ASAP7_75t_R`` has QN only, so the register's value comes out
inverted. Either feed D with the inverted value or follow QN with a spare
inverter. Like every flop of the design, a spare flop has no reset of its
own. A fix that needs a reset builds it into D with a spare gate and the
synchronized reset that the neighbouring registers use.

Checking the change
-------------------

The cells and their places stay exactly as released, fill included, and only
wires and vias change. So the fix must neither move nor resize a cell, nor
take out or add fill, even where a new wire would route more easily. Note
that the lane is one layout in eight copies, so a fix inside a lane changes
every lane.

Like release 1.1, the fix is made as the block specification's ECO on the
released routed database, with its own sign-off configuration, the same
limits and a ``[frozen]`` table. That table keeps the base layers (``signoff
help logic``, section frozen), together with the ports, pins, pin order,
outline and clock tree, since a spare flop is already a clock sink:

.. code-block:: toml

   [frozen]
   start = "build/fvit_top/final.def"
   keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
   reason = "metal-only fix with the spare cells of release 2.0"

``start`` names the released layout of the level that the fix changes, and
the ECO writes its results elsewhere. ``base_layers`` fails on any cell
added, removed, moved or swapped, fill included.

Sign-off at the top times the lanes by their Liberty views, so once the fix
is routed, write the hand-off views of the changed level again and run flat
timing across both levels (``make check-flat-timing FLAT_SOURCE=views``),
setup and hold at SS and FF in both modes. A spare gate put into a path with
little slack shows there first.

The project's spare check (``make check-spares``) holds every group to its
released state, with every output unconnected and every input tied. After a
fix it takes the fix's list of used spares (``SPARES_LIST_fvit_top`` or
``SPARES_LIST_fvit_lane``), holds each listed spare to the connections that
the list gives, and every other spare to its released state.

An example: STATUS[2] on release 2.0
------------------------------------

STATUS[2], result waiting, was first made this way, at the top of release
2.0 (commit 6372147). That release, 2.1, was not cut, and STATUS[2] now
stands in the RTL, but the fix shows the procedure on a real change. Its
stage, ``eco/status/eco.tcl``, runs on release 2.0's routed database and
does the following:

1. It finds the nets that the fix joins by query: the register and gate
   that capture read data bit 2 and the read term between them, the STATUS
   decode by evaluating the read data cones at every address, and
   ``res_valid`` behind the collector's register.
2. It takes the unused group nearest those pins (group 10) and, from it, a
   flop and the OAI22.
3. It opens incremental global routing, then moves each spare pin that the
   fix drives from its tie net onto its new net, lifting the spares'
   dont_touch for that one connection. The one released pin that must
   change, the read term's input of the capture gate, moves onto the
   OAI22's output.
4. It removes the wires of every net whose pins changed, closes the
   incremental global route and runs the detailed router. Signal routing is
   held to M2 to M5, so that V6 and above keep their masks.
5. It extracts the routed top and times the new pins at SS and FF. A flop
   whose hold came out under 10 ps would have taken the group's BUFx2 in
   front of D. It then writes ``final.odb``, ``final.def``, ``final.v`` and
   the list.

The list, ``build/status/fvit_top/eco_list.txt``, has one line for each used
spare with every signal pin and its net, one for each released pin that
moved, and one for each net whose pins changed::

   spare spare_10_flop1 SDFHx1_ASAP7_75t_R CLK=clknet_leaf_101_clknet_top_tap QN=spare_10_flop1_scan_qn D=net339 SE=net532 SI=net1200
   spare spare_10_oai22 OAI22x1_ASAP7_75t_R A1=_03217_ A2=spare_10_tie_low B1=_03198_ B2=spare_10_flop1_scan_qn Y=eco_status_read_term
   moved _10531_ B2 _03218_ eco_status_read_term
   net _03198_
   ...

The spare check, the picture of the fix and the run record read it. After
the stage, the fix was judged as follows:

- ``make equiv-status`` and sign-off's ``equiv`` and ``rtl`` checks prove
  the ECO netlist equal to the patched RTL and its synthesis;
- sign-off's ``frozen`` check compares the layout with release 2.0's, cell
  by cell and on the layers that must not change;
- the top's views are written again and timed flat with the lanes of release
  2.0, at SS and FF in both modes;
- a layer-by-layer comparison of the two top GDS files lists the masks that
  change.

Note that the released inverter that drove the old read term is still
placed and still driven, with its output on a net of no load, because the
OAI22 reads the term's complement ahead of it.

Masks of the example
--------------------

Against release 2.0's top GDS (``make status-gds-compare``), the fix
changed these masks and no others:

.. list-table::
   :header-rows: 1

   * - Masks
     - Change
   * - M1, M2, M3, M4, M5
     - wires of the eight changed nets
   * - V1, V2, V3, V4
     - vias of the same nets
   * - V5, M6
     - one M6 segment of ``res_valid`` and its vias removed, since the new
       route stays on M2 to M5

Every base layer, V6, M7, V7, M8, V8 and M9 are release 2.0's, and so is the
lane's GDS. A chip that took the fix on release 2.0 would therefore have
changed eleven masks, all of them metal or via masks.
