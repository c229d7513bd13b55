Size parameter from the first synthesis
=======================================

The specification asks for about 280,000 cells in all (about 32,000 a lane and
25,000 at the top) and lets the number of ACS cells per lane, N, range over the
divisors of 96 from 4 to 12. We counted cells at the first synthesis of each
level at the slow corner and set N to come nearest.

Trial synthesis of the lane at two sizes, with the top's units counted apart
(lane as a black box):

.. list-table::
   :header-rows: 1

   * - N
     - Lane cells
     - Lane registers
     - Top cells
     - Total, eight lanes and top
   * - 8
     - 25,235
     - 7,148
     - 8,321
     - 210,201
   * - 12
     - 33,179
     - 8,845
     - 8,321
     - 273,753

N = 12 comes within 3% of the specification's 280,000, and N = 8 falls 25%
short, so ``ACS_CELLS`` is 12 (commit "Lane RTL: ACS array, emission, loader,
traceback and control"). The flow's own synthesis of that RTL, with every
register kept, gave 32,939 cells a lane (9,230 registers) and 8,266 at the
top, 271,778 in all. Staging each lane's load word beside the top added 328
flops there, so the frozen RTL gives 9,295 cells at the top and 272,807 in
all.

The top stays far below the specification's estimate of 25,000 cells. It holds
only the register port, the chunk broadcast, the dispatcher, the four-entry
collector and the lane links, and we neither pad it nor move lane function
into it, so the shortfall stands as measured.

At N = 12 an event takes 8 cycles. The ACS pipeline is four stages deep, and
the reduction that gives each event's minimum uses the rest of the event with
no spare cycle, so any added stage in either breaks N = 12. The locked goal
allows 328 cycles beyond the 2,048 of the recurrence; the workload run measured
2,364 cycles per alignment (316 beyond), see the README's table.

Spare cells of release 2.0
--------------------------

Release 2.0 adds spare groups at both levels (the specification, Release 2.0).
They serve no function, so they are counted apart from the specification's
cell estimate, which the synthesized netlists alone answer. Each group holds
15 cells of 1.925 um2 in all. The figures come from ``make check-spares`` in
the release run of 2.0 (runs/release-2.0.rst), whose shares are of the final
standard-cell area of each level:

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Spare area (um2)
     - Share of the level's standard-cell area
   * - ``fvit_lane``, each of eight
     - 23
     - 345
     - 44.3
     - 0.69%
   * - ``fvit_top``
     - 25
     - 375
     - 48.1
     - 2.09%
   * - Block
     - 209
     - 3,135
     - 402.2
     - 0.75%

The top's share is above the plan's 1% because its own logic is small
(2,297 um2 of cells) while the reach rule sets the number of groups. The
spares are added in the floorplan, after synthesis, so the count against the
estimate is that of the synthesized netlists of release 1.1's RTL: sign-off's
``size`` check in the release run of 2.0 counted 32,930 cells a lane and
9,510 at the top, 272,950 in all. Release 1.1's top count, 9,461, was
release 1.0's netlist with the ECO's cells, while 2.0 synthesizes the top
anew from the patched RTL.
