First whole sign-off runs
=========================

Sign-off ran whole on lane-2 and then on top-11. The lane ended in SIGNOFF
FAIL, but every item of every check passed. Thirteen checks failed only
because ``signoff/pending`` still listed them from before routing::

    FAIL  lvs          7 of 8 items passed, 152 s
            fail pending/*: nothing fails under the pending row fvit_lane:lvs: remove the row

The same held for gatesim, equiv, rtl, structure, crossings, routing,
antenna, power, ir, drc, parasitics and clocks, and those rows are gone.
``record`` stays open, because ``runs/signoff.csv`` has no row for the lane
until a whole run is made with ``--record``. The lane's figures from that
run: setup 12.6 ps and hold 3.7 ps, 32,930 synthesized cells and 85.1 mW.
DRC ran on 44 of the die's 216 windows and left 16,828 markers in 11 rules
that stock blocks break too, which are not judged.

Top netlist
-----------

At the top, gatesim, rtl, structure, crossings, equiv, power and ir could
not run. Yosys refused the final netlist::

    ERROR: Cannot add cell `\clk_top_pad' because a signal with the same
    name was already created at .../layout/final.v:9847.7-9847.18!

The clock trunk script gave each of its 35 buffers and the net that the
buffer drives the same name (``clk_trunk_root``, ``clk_trunk_u_lane0_1``
and so on, ``clk_top_pad``, ``clk_top_tap``). The same 35 nets were the
ones that ``parasitics`` found without parasitics. Its nets now take the
prefix ``clknet_``. The layout and its timing came out as before, and the
new netlist reads.

With the netlist read, three more items failed, and each is a setting of
the top's sign-off configuration:

* ``structure``: ``s_axi_wdata[31:24]`` are unread, because no register
  takes those bits of a write (COSTS is the widest, at 24 bits). They are
  listed under ``[[allow]]``.
* ``equiv`` and ``rtl``: the 16 scan inputs of the lanes differ from the
  RTL, because stitching puts a segment of top flops ahead of each of them.
  ``[[inserted]]`` takes only ports, so the lanes' scan inputs are held at
  0 for the comparison, as ``scan_en`` is. A lane reads them only while
  ``scan_en`` is high. With them held, the five registers of the collector
  that the proof had left undecided were settled too.
* ``crossings``: the entry for the resets in the shift mode matched
  nothing, since sign-off does not search that mode, and it was removed.

Results
-------

The top columns come from partial runs on top-12 (``--only`` the checks
named), which differs from top-11 only by the port hold buffers of
``runs/top-port-hold.rst`` and the net names.

.. list-table::
   :header-rows: 1

   * - Check
     - top-11, whole run
     - top-12
   * - gatesim, rtl, structure, crossings, equiv
     - could not run (netlist refused)
     - pass
   * - power, ir
     - could not run (netlist refused)
     - power passes, ir not finished when this was written
   * - parasitics
     - 35 trunk nets without parasitics
     - not finished when this was written
   * - slack (setup and hold, ps)
     - not reached when this was written
     - 16.8 and 9.2
   * - clocks, electrical
     - not reached when this was written
     - pass
   * - antenna, size, design, coverage, placement, lvs
     - pass
     - not run

Second whole run of the top
---------------------------

The lane's whole run with ``--record`` on lane-2 gave SIGNOFF PASS (27
checks passed, the rest not applicable) and wrote its row of
``runs/signoff.csv``. The top was rebuilt from its clock tree stage with the
renamed trunk nets and the port hold buffers (top-12) and run whole with
``--record``. The first try read a GDS left from top-11, because only the
database had been rebuilt, and LVS failed on 12,512 cells and 912 wires
that differ between the GDS and the database. After ``make gds`` the second
try passed lock, size, structure, design, equiv, bench, rtl, coverage,
gatesim, placement, crossings, grid, macros and lvs. Routing, timing,
power, IR drop, DRC and mutants were still running when work stopped, so
those items stay open.
