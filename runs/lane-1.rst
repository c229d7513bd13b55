Lane, first pass to GDS
=======================

The lane was taken from placement through the clock tree, routing, the
timing ECO and fill to a merged GDS and its SS, TT and FF views.

Clock tree
----------

The tree was built on the registers alone, with the nine SRAM clock pins
taken off the clock first and hung on the register tree afterwards. The
tree builder reported a tree of seven levels::

    [INFO CTS-0901]  Latency 272.9 - 280.3 ps, skew 7.4 ps, largest slew at a register 35.7 ps

On the first try every SRAM went to the leaf net with the nearest driver.
Pore-model SRAMs 0 and 1 stand against the west edge with their pins on the
empty escape channel, so their leaves were 42.5 um and 29.8 um away and they
were clocked about 45 ps after the latest register (331 ps against 286 to
304 ps late at SS, derates included). We now take the leaf with the nearest
register, and an SRAM more than 15 um from any register gets the level
above that leaf and a buffer of its own at its pin. The spread at SS is
then 286 ps to 330 ps over all 9,239 clock pins, 44 ps against the 60 ps
limit. The two pore-model SRAMs remain the latest pins.

Timing
------

Setup is repaired at SS and hold at FF in one session with both corners.
Hold repair added about 2,000 buffers after the tree, mostly on the SRAM
write data (``u_survivor2.u_macro/wd_in[16]`` was -39 ps) and the scan
paths. The hold-buffer share of cell area has not been measured yet.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Area (um2)
   * - Placement
     - -6.5
     - -6.5
     - not timed
     - 12,961
   * - Clock tree and repair
     - -0.1
     - -0.1
     - 5.0
     - 13,298
   * - Global route and repair
     - 5.3
     - 0
     - 6.1
     - n/a
   * - Routed, extracted, before the ECO
     - -4.9
     - n/a
     - -1.8
     - n/a
   * - After the ECO
     - 4.2
     - 0
     - 8.4
     - 13,373

Global routing ended with no overflow (the tightest gcell at 89%), and
detailed routing reached zero violations in its fifth iteration. The ECO
found both setup and hold missing on the extracted database, repaired them
with the unchanged cells locked, and routed again with zero violations.

Open
----

These figures are the router's own, from its extraction. Sign-off timing
(``slack`` and ``electrical``) was started on the final DEF; DRC, LVS and
the rest of sign-off have not been run on this layout.
