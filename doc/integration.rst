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

``make`` builds the views from a clean checkout under ``build/``, which is
never committed. The flow writes the GDS and netlist of both levels and the
lane's LEF and Liberty views. The top's LEF and Liberty views and the SPEF
files of both levels are not written yet, so their paths are the planned ones.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - View
     - Top (``fvit_top``)
     - Lane (``fvit_lane``)
   * - GDS
     - ``build/fvit_top/final.gds``, lane GDS merged in
     - ``build/fvit_lane/final.gds``
   * - LEF
     - ``build/fvit_top/views/``
     - ``build/fvit_lane/views/``
   * - Liberty (SS, TT, FF)
     - ``build/fvit_top/views/``
     - ``build/fvit_lane/views/``
   * - Netlist
     - ``build/fvit_top/final.v``
     - ``build/fvit_lane/final.v``
   * - SPEF (each corner)
     - ``build/fvit_top/``
     - ``build/fvit_lane/``
   * - SDC (``func``, ``shift``)
     - ``constraints/fvit_top.*.sdc``
     - ``constraints/fvit_lane.*.sdc``

Timing across both levels is given flat, with each lane's SPEF read at its
instance path, because the top's Liberty view leaves out paths inside the
lanes.

Lane abstracts
--------------

The lane is a 115.236 by 171.72 um block with its signal and clock pins on
one 115.236 um edge, the spine edge, and its clock pin at the middle of that
edge. Its supply pins are its M6 power straps, which the top reaches from M8
and M9 through stacked vias. It uses M1 to M6, so the top may cross it on M7,
vertically only. Lanes are placed at R0 in the bottom row and mirrored about
X in the northwest quarter, never rotated, so the same abstract serves every
copy.

The lane's Liberty views are written at SS, TT and FF, each corner in a
session of its own, from constraints without a driving cell on the inputs.
Writing several corners in one session would give every view the slow delays
and hide hold misses at the top, and a driving cell would be counted again
into every arc. The lane's constraints give each link 150 ps inside the
lane, and the views show what the layout reached against that budget.
