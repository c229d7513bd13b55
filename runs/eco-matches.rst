MATCHES ECO on the routed top (top-18-matches)
==============================================

Release 1.1 adds the read-only register MATCHES at 0x038, which counts the
results sent on ``res_*`` with the match bit set. The change is made as an
ECO on top-18, the routed top of release 1.0. The released RTL, scripts and
databases are not written: ``eco/matches/rtl.patch`` and
``eco/matches/tb.patch`` are applied to a copy under ``build/matches/src``,
and every result of the ECO lands under ``build/matches/fvit_top``.

What the patch adds
-------------------

The patched top synthesizes to 9,469 cells with the released script, against
9,303 for release 1.0, so the patch adds 166 cells in synthesis. The ECO's
``cells_added`` goal is twice that, 332, and was fixed before the ECO ran.

The RTL change is 33 flops (the 32-bit count and a registered match pulse,
built like CHUNKS), one more case of the read multiplexer and a
``result_matched`` output of the collector. The patch changes the next state
of 66 register inputs: the 33 new flops, the 32 bits of the read data and the
read response.

How the ECO works
-----------------

``make matches-eco`` runs ``eco/matches/eco.tcl`` on ``build/fvit_top/final.odb``:

1. The patched netlist's connectivity is read, and every gate of the released
   database is hashed by its function and its input nets, with buffers taken
   as wires. A gate of the patched netlist whose function and inputs match a
   released gate reuses that gate's net.
2. The fan-in cones of the 66 changed register inputs are copied from the
   patched netlist. Of their gates, 273 have no released match and are added
   as ``eco_matches_N``. The new flops are the scan twins of the synthesized
   flops, under their synthesized names.
3. The released cells that then drive nothing are swept, back to the
   registers: 172 cells, gates and buffers of the old read data and read
   response cones. A new gate that reads an input port is joined below the
   port's input buffer, which so stays.
4. The new flops get two leaf buffers, ``clkbuf_leaf_matches_0`` and ``_1``
   (17 and 16 sinks), on the parent of the leaf that clocks CHUNKS, because 33
   sinks on one leaf would exceed the fanout limit of 32.
5. They join the top chain link nearest them, between
   ``u_axi_regs.framing[0]`` and ``u_axi_regs.framing[3]``, so chain 4 grows
   from 4,753 to 4,786 flops. Each takes the scan enable net of the nearest
   released scan flop that has room under the fanout limit.
6. Fill is removed in a 95 by 105 um window around the new cells. Every
   released cell is locked, and the new cells are legalized. A new gate that
   reads a released net is moved down that net's buffer tree to the branch
   nearest it, if the branch has room.
7. Repair may only add cells on nets that the ECO changed, since a resized
   released cell could need to move. It added 11 slew buffers, resized 90
   new cells for setup and rebuilt two small cones of new logic. Hold needed
   no repair.
8. Incremental global routing, then the wires of the 613 changed nets are
   removed and the router connects them again, with no violation left. Fill
   goes back into the window.

The stage writes ``final.odb``, ``final.def``, ``final.v``, a copy of the
patched RTL, the list of added and removed cells, and the picture data. It
takes about two minutes on 8 threads. ``make matches-frozen`` writes the
frozen table of ``signoff/fvit_top_matches.toml`` from that list, and
``make matches-frozen-check`` fails when a rebuild of the ECO gives another
one.

.. image:: ../doc/images/eco_matches_area.png
   :width: 400

The changed area at the top's inner corner (``make matches-picture``):
released cells grey, added cells red, the places of removed cells blue. The
block at the top left is a lane of the northwest row, and the few red cells
at the top right are new gates beside the AXI ports on the notch edge.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (top-18)
     - Release 1.1 (top-18-matches)
   * - Cells added, removed, resized, moved (sign-off ``frozen``)
     -
     - 318, 172, 0, 0
   * - Nets rerouted (sign-off ``frozen``)
     -
     - 791
   * - Setup slack, the ECO stage's own extraction, SS
     - +49.1 ps
     - +10.7 ps
   * - Hold slack, the ECO stage's own extraction, FF
     - +10.1 ps
     - +10.0 ps
   * - Setup slack, sign-off ``slack`` (lanes by their views)
     - +44.5 ps
     - +24.1 ps
   * - Hold slack, sign-off ``slack``
     - +10.0 ps
     - +10.0 ps
   * - Cell area of the top, sign-off
     - 2,200.4 um2
     - 2,224.3 um2
   * - Power (estimate)
     - 687.2 mW
     - 687.1 mW
   * - Router DRC count after the ECO's detailed route
     - 0
     - 0

The worst setup path at SS is now inside the new counter, from
``match_count[5]`` to ``match_count[31]`` (+24.1 ps), the carry of its upper
bits through gates that synthesis sized for a placement of its own. The worst
released path keeps +44.9 ps (``win_first`` into the dispatcher). Hold is
unchanged at +10.0 ps, at FF.

``nets_rerouted`` counts 791 where the stage took the wires off 613. The
router's incremental global route also reroutes nets next to the changed ones
and takes their wires off, and the detailed router finishes those too.

Sign-off
--------

``make release-1.1`` on a clean checkout of 29fcc9b rebuilt the same ECO
database byte for byte and gave SIGNOFF PASS on the ECO top under the release
bars (runs/release-1.1.rst). The ECO's own lines of that report::

    PASS  equiv        6 of 6 items passed, 85 s
    PASS  frozen       7 of 7 items passed, 372 s
            note: placement: frozen.except allows 172 changes
            note: clock_tree: frozen.except allows 35 changes
    PASS  slack        39 of 39 items passed, 1963 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
            note: nets_rerouted = 791, with no bound
            note: cells_removed = 172, with no bound
            note: cells_resized = 0, with no bound
    SIGNOFF PASS fvit_top_matches: 32 passed; not applicable: antenna, rebuilt

The first builds of the ECO failed sign-off in two ways, both mended in the
script before the release. Repair moved four clock trunk buffers by up to
6 um although they were untouchable, so ``frozen`` found 492 released cells
moved and a changed clock tree. Every released cell is now locked through
repair as well as through legalization. Then ``electrical`` found nine AXI
address ports with no input buffer (``port_buffers``), because every old
load of their buffers had been in the replaced cones, the sweep had taken
the buffers, and the new gates sat on the port nets. A new load of a port
net now goes below the port's buffer, which keeps it.

What is not checked
-------------------

- The floorplan check's rule that the top chains differ by at most one flop
  is not run on the ECO's layout. The new flops lengthen one chain by 33, as
  joining the nearest chain requires.
