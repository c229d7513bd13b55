===============================
Ferrierite-VIT integration
===============================

Ferrierite-VIT is delivered as one hardened block, ``fvit_top``, shaped as an
L around the host DMA and PCIe controller. It contains eight copies of the
hardened lane ``fvit_lane`` and the top logic. The chip sees one clock input,
two reset inputs, the three streams, an AXI4-Lite register port with its own
forwarded clock, and the scan ports. Port lists, beat formats, registers and
port budgets are in the Ferrierite-VIT interface specification. Measured
figures come from the first full layout (top-11 with lane-2), whose records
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
across the lanes and top. The first full layout measures, with the late derate
and the extracted parasitics of both levels:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Figure
     - Limit (ps)
     - Measured (ps)
   * - Lane clock pins
     -
     - 312 to 325
   * - Latest flop or SRAM clock pin on ``clk``
     - 650
     - 601.0
   * - Latest flop on the divided clock
     - 450
     - 429.2
   * - Skew within each lane
     - 60
     - 39.9
   * - Skew across the lanes and top
     - 120
     - 54.5

Reset sequence
==============

Both reset inputs are active low and asynchronous. They are released through
synchronizers inside the block, so the chip need not align them to a clock.

#. Start ``clk`` and hold ``rst_n`` and ``axi_rst_n`` low together for at
   least four ``clk`` cycles. This is the power-on reset. It clears the
   configuration registers, and ``axi_clk`` is stopped while it lasts.
#. Release both, in either order. ``axi_clk`` starts as soon as either rises.
#. The AXI port answers from the third ``clk_axi`` edge at which
   ``axi_rst_n`` is high, and the streams start from the third ``clk`` edge
   after ``rst_n`` rises. STATUS[1] reads 1 until the main reset ends.

Later, either reset can be used alone. ``axi_rst_n`` alone resets only the
AXI interface, and the filter runs on. ``rst_n`` alone clears the streams,
lanes and counters and drops every open chunk without a result, but keeps the
configuration and the pore model. CTRL.run also survives it, so the block
takes new chunks straight after a main reset with the old settings.

Programming
===========

After power-on the pore model is undefined and CTRL.run is clear, so the block
takes no chunk until it is programmed.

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
   including the rest of a chunk in progress, and takes no new header.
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
     - ``NAME_SS.lib``, ``NAME_TT.lib``, ``NAME_FF.lib``
     - port timing of the level, one corner a file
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
