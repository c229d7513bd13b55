Thin hold margins on top-18 and lane-2
======================================

The smallest hold margins of the signed-off layouts are the flat check's
+0.8 ps (shift mode) and +1.9 ps (functional mode) at SS on ``win_data``
into the dispatcher, and the lane's own +3.7 ps at SS. We read the paths in
the reports of the last whole sign-off runs (commit a27b5b9 for the top,
aa8feb0 for the lane) and of ``make checks FLAT_SOURCE=final`` on the same
layouts, to see why they sit where they do and whether a rebuild can move
them across zero.

Top: window data into the dispatcher
------------------------------------

The worst path is the same in both modes. ``win_data[28]`` passes three
buffers and an AO32 on its way to ``u_dispatch.bases_high[28]``, 103 ps in
all at SS. Every input port is timed from the clock's mean arrival at the
registers, with a minimum input delay of 0, and the capture flop is clocked
later than that mean:

.. list-table::
   :header-rows: 1

   * - Figure at SS (ps)
     - Sign-off, top alone
     - Flat check, both levels
   * - Launch reference (mean arrival)
     - 439.2
     - 423.2 (shift), 424.2 (func)
   * - Input delay, minimum
     - 0
     - 0
   * - Arrival at the flop's D pin
     - 553.5
     - 537.4 (shift), 538.5 (func)
   * - Capture clock at the flop
     - 516.3
     - 516.5
   * - Uncertainty and library hold
     - 20.0
     - 20.1
   * - Slack
     - +17.2
     - +0.8 (shift), +1.9 (func)

The flat check takes the mean over every register of both levels. The
lanes' registers make up most of them and are clocked earlier than the
top's, so the reference moves 16 ps earlier than in sign-off, which sees the
top's registers and the lanes' clock pins only. The shift mode's reference is
1.1 ps earlier than the functional one's, because in shift the AXI side's
registers are clocked by ``clk`` too and count into its mean.

The flow repairs hold at FF only, in both modes, as the specification asks
hold to be met at FF as well as at SS. At FF these port paths have margin,
and their SS slack is whatever the FF repair leaves. The input delay is a
fixed number, while the 77 ps between the top's mean arrival and the
dispatcher's clock grows with the slower corner, so SS is the binding corner
for these ports and no repair step aims at it.

Lane: scan input into the metric store
--------------------------------------

The lane's worst hold is ``scan_in[1]`` into the scan input of
``u_acs.metric_store[4][119]`` at SS: the launch reference is the register
at the mean arrival (221.5 ps), the lane's minimum input delay is 20 ps,
two input buffers take 42 ps, and the capture flop is clocked at 264.4 ps.
The slack is +3.7 ps. The same class of path reads +7.4 ps at FF, where the
flow repaired it. The cause is the one at the top: a fixed minimum input
delay against a clock spread that grows at SS. At the top, flat timing reads
these lane inputs from a top flop, not from the 20 ps budget, and none of
them is among the flat check's worst paths.

Can a rebuild move them across zero
-----------------------------------

The layout is deterministic for a given build of the tools and a given
thread count, which the flow pins (8). The clean rebuild of a6fd813 on this
machine gave every DEF, netlist, LEF and Liberty view byte for byte the same
(runs/signoff-top-18-whole.rst, Clean rebuild), so the same tools give the
same margins here. Every stage of both levels, from the floorplan on, was
also run again at 3 threads instead of 8 (on 2026-12-22, while the hand-off
views were being written). Both final netlists came out byte for byte the
same, and both final DEFs equal sign-off's export of the signed-off layouts
apart from their header and the order of the members of one group. So the
thread count does not move these margins either. We have not rebuilt on
another machine. The placer and
router work in floating point, and a machine whose math library takes other
code paths (for example fused multiply-add) can give a slightly different
placement, which can move margins of a few picoseconds either way. A new
tool version redoes every stage, since the stage stamps hold the tools'
versions.

Such a move can't pass unseen. The ``record`` check allows 2% of the period
(16.7 ps at 1.2 GHz), which is more than these margins, but the slack check
of sign-off and the project's flat timing check have no tolerance and fail
on any negative slack. A rebuild on another machine could therefore fail
sign-off on these paths, and it would say so.

We made no change to the layout. The record shows a risk of a failing
rebuild elsewhere, not of a wrong result, and a fix would need a new top
layout and a new sign-off. The fix at the cause, if these paths ever fail,
is to repair the port paths' hold at SS as well, with the flat check's
reference (the mean over both levels), in the top's ECO. This stays open,
with the reasons above, in the release notes.
