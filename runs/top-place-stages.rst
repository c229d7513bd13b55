Top, placement after the load word stage
========================================

After the load word of each lane link was staged beside the top, the top
still missed setup at placement by far more than 5% of the period (41.7
ps). Over four placements of the same netlist the worst slack at SS was
-66.6, -42.4, -90.1 and -85.3 ps. Every worst path ended in a stage flop of
a far lane::

    Startpoint: u_axi_regs.run$_DFFE_PP_
    Endpoint: g_link[5].u_link.staged_word[26]$_DFFE_PP_
    ...
     93.88  754.64 ^ load_slew4222/Y (BUFx2_ASAP7_75t_R)
     49.95  804.59 ^ rebuffer3556/Y (BUFx5_ASAP7_75t_L)
     28.23  832.83 ^ _15637_/Y (AO32x1_ASAP7_75t_L)
    -66.57   slack (VIOLATED)

The stage flop of lane 5 stood at x = 34.5 um, next to its launch flop and
330 um from the dispatch logic that feeds it. The timing-driven placer
shortens the plain wire from the stage to the launch flop at the cost of
the logic path into the stage, so the stage did not stay beside the top.

A region over the top slot and the spine above it (top-6) was read by the
placer as a fence for every other cell too, and pushed the dispatch logic
out of the slot. The window inputs then missed by 664 ps, and the run was
stopped.

The fix is a small fence, 48 um by 8.1 um, placed after the first global
placement at the centre of the dispatch and broadcast logic, which holds
the 328 stage flops of the eight links and nothing else. The same run
orders the scan segments so that the 80 registers on the divided clock
come first in their chains (see below).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-8
     - top-9
   * - WNS at placement, SS (ps)
     - -85.3
     - -14.4
   * - TNS at placement (ps)
     - -8,844
     - -31.9
   * - Hold buffers added after the tree
     - 1,480
     - 542
   * - Hold-buffer share of the top's cell area
     - 7.47%
     - 5.22%

Scan segments and the divided clock
-----------------------------------

In shift the divider gate is open, but the AXI registers are clocked about
170 ps before the other top registers and the lanes. Stitched by location
alone, the top segments crossed between the two branches at every few
registers, and hold repair put in about 1,800 buffers
(``u_axi_regs.windows[19]$_DFFE_PP_/SI`` was -166 ps). Each segment now
takes its AXI registers first, so that a chain crosses from the early
branch to the late one once. Three chains hold AXI registers (15, 53 and
10 of them). No lockup latch was needed, since repair mends the three
crossings with a few buffers each.

Sign-off
--------

Sign-off's ``slack`` and ``electrical`` groups on top-10 (top-9 with the
trunk balance of the ECO stage) passed every item: setup 18.2 ps and hold
9.6 ps at worst over both modes and all three corners. On top-8 the same
run had missed setup by 8.2 ps at SS, from
``u_axi_regs.request_data[4]`` to ``u_axi_regs.errors[4]``, a path from the
divided clock to ``clk`` that hold repair had padded with 17 buffers.
