Top power grid, bump feeds and the clock trunk
==============================================

The first measurement of the top's IR drop found the top's own cells almost
cut off from the upper grid. Fixing the grid changed the routing enough to
show that timing repair had been splitting the clock trunk, which the trunk
balance then spread to every lane. This record covers top-13 to top-18, all
on the RTL frozen at commit 32b65c3 and the lane layout lane-2.

Grid
----

Sign-off's ``ir`` check on top-12 (``--only drc,ir``) read::

    Worstcase IR drop: 3.43e-01 V
    Percentage drop  : 48.96 %

In that run the lanes counted 0 W, because a lane run started at the same
moment had emptied the lane report that their power is taken from, so the
whole drop came from the top's own 6.0 mW. A count of the grid's vias in
``3_pdn.odb`` showed the cause. M5 and M7 both run vertically, and the grid
joined them only where they overlapped, which was once (one ``via6_7`` and
one ``VIA56`` outside the lanes' own grid). The top's rails reached M9 only
through that place and through the lanes.

The top grid now has M6 straps every 10.8 um (0.288 um wide), joined to M5
and M7, and M8 and M9 every 6 um instead of 24, so each net has 27% of both
layers. The grid then holds 1,459 ``via5_6`` arrays for VDD at the top.

The project's floorplan check had barred every M4 and M6 strap along the
west spine, and a dry run of CI on top-18 failed it::

    FAIL spine/straps: 8 M4 or M6 straps along the west spine

The rule now bars M4 straps there and M6 straps closer than the grid's
10.8 um to the last of their net. On top-18 it reads 0 M4 straps and 8 M6
straps, and on a copy of the placed DEF with one more VDD strap 5.4 um from
its neighbour it fails (9 straps, 2 too close).

Feed points
-----------

Until top-12 the top was fed over all of its M9 straps, which the
specification's Power section had already ruled out. ``scripts/bump_sources.tcl``
now writes bump feed points into ``signoff/fvit_top.bumps.toml``: 16 um pads,
VSS on the VDD grid moved by half a pitch, each pad feeding the straps of its
net beneath it. A partial run on top-13 with 50 um bumps and the lanes at
their own run's 85.1 mW each read::

    Total power      : 6.87e-01 W
    Worstcase IR drop: 1.42e-02 V
    Percentage drop  : 2.03 %

against the top's 2% share. The worst nodes were the lanes themselves. The
solver draws a hardened block's current at the middle of each of its supply
pins, so each lane's 122 mA enters along one vertical line, and the largest
currents in ``ir/VDD.current.csv`` were the 4.6 mA M6 segments from those
points to the nearest M7 via. Outside the lanes no 50 um tile dropped more
than 4.3 mV. The bumps now stand 40 um apart for each net (150 VDD and 126
VSS pads), which lowers the mesh's share by about (40/50)^2. Sign-off on
top-18 then read::

    ir/VDD.log  Worstcase IR drop: 1.23e-02 V   Percentage drop  : 1.75 %
    ir/VSS.log  Worstcase IR drop: 1.45e-02 V   Percentage drop  : 2.07 %

VSS misses the 2% share. Its worst nodes are again the middles of lanes 4,
3 and 2 (739.7, 614.5 and 489.2 um), which lie 20 um from the nearest VSS
bump column, while VDD has a column at x = 740 um. The two levels together
stay within 3% on both rails (2.19% and 2.49%).

A trial with the bumps 36 um apart (``--only ir``, not committed) read 1.52%
on VDD and again 2.07% (14.5 mV at lane 4) on VSS. The VSS columns then
stood at 720 and 756 um, still 16 to 20 um from lane 4's middle, so the
pitch is not what sets the VSS figure. It is the distance from the middle of
a lane to the nearest column of each net, together with the mesh between the
lanes' supply pins and M9. Columns of both nets over the lanes' middles
were tried next.

Bump columns
~~~~~~~~~~~~

The lanes' centre lines stand at x = 67.7, 192.9, 318.1, 489.2, 614.5 and
739.7 um. Against VSS columns at multiples of 40 um and VDD columns halfway
between, they lay 1.9 to 19.7 um from the nearest VSS column and 0.3 to
18.1 um from the nearest VDD column, and the lanes' drops followed those
distances (VSS: lane 4 at 19.7 um 14.5 mV, lane 7 at 1.9 um 11.4 mV). No
square grid of two nets puts a column of each on all six lines.
``scripts/bump_sources.tcl`` now reads the lanes' positions from the grid's
database and puts a column on each centre line, with further columns
splitting every span evenly, at most a third of the lane pitch apart:
20 columns, 34.2 to 41.7 um apart. VDD and VSS alternate every 20 um along
each column, so each net keeps a 16 um pad every 40 um, and the pattern
moves by 20 um from column to column. The layout is top-18 unchanged; only
``signoff/fvit_top.bumps.toml`` differs (2,688 VDD and 3,248 VSS feed
points, against 3,160 and 2,672). The whole top run on commit a27b5b9 read::

    ir/VDD.log  Worstcase IR drop: 9.21e-03 V   Percentage drop  : 1.32 %
    ir/VSS.log  Worstcase IR drop: 1.14e-02 V   Percentage drop  : 1.63 %
    PASS  ir           2 of 2 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Square grids, 40 um (top-18, partial run)
     - Columns on the centre lines (top-18, whole run)
   * - VDD worst drop
     - 12.3 mV (1.75%), lane 7
     - 9.2 mV (1.32%), lane 3
   * - VSS worst drop
     - 14.5 mV (2.07%), lane 4
     - 11.4 mV (1.63%), lane 6
   * - Spread of the eight lanes' VSS drop
     - 11.4 to 14.5 mV
     - 10.8 to 11.4 mV

Every lane now drops about the same, so the rest is the path from a lane's
pins through the vias to M9 and along the straps under its own column,
which lane 7 had already shown with a column 1.9 um away. The miss is gone
from the pending list.

Clock trunk
-----------

With the new grid, top-13 routed clean, but the project's flat timing read
at SS::

    FAIL flat_hold/func/SS: worst hold slack -15.5 ps
    FAIL flat_hold/shift/SS: worst hold slack -18.6 ps

on inputs from ``win_data`` into ``u_dispatch.bases_*``, where the capturing
flop's clock arrived at 650.3 ps against the ports' reference of 531.8 ps.
The ECO's trunk balance had found lane 0's clock pin at 384.8 ps and the
other lanes at 288 to 327 ps, padded those with three buffers each, and then
padded the top's branch to follow. Lane 0's trunk held five buffers that the
route stage's ``repair_design`` had added (``load_slew6615`` to
``load_slew6778``, BUFx2 and BUFx4f among the BUFx16f of the chain), about
100 ps in all.

The trunk's nets now carry dont_touch from the tree stage on, with the port
net ``clk``, and the trunk balance releases a net only while it inserts a
buffer. In top-14 the lane pins came out at 232.5 to 248.2 ps extracted, so
no lane needed padding, but the top's branch, padded at the tree stage
against the estimated 326 to 352 ps, now came out 65 ps late (582.3 ps
against 517.1 ps). The balance can now take delay buffers out of a branch
that is late.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Top registers (ps, SS)
     - ECO setup (ps)
     - ECO hold (ps)
   * - top-13
     - grid
     - 557.3, padded by 4
     - 19.34
     - 10.31
   * - top-14
     - trunk nets held
     - 582.3
     - 29.97
     - 9.90
   * - top-15
     - three delay buffers removed
     - about 522
     - 1.72
     - 9.90
   * - top-16
     - two delay buffers removed
     - about 542
     - 5.04
     - 9.90
   * - top-17
     - three removed, setup repaired with a 15 ps margin after
     - about 522
     - 17.62
     - 9.90
   * - top-18
     - tree stage target 90 ps lower
     - 491.7, padded by 1
     - 44.97
     - 10.10

In top-15 the worst setup paths went from ``clk_axi`` registers in
``u_axi_regs`` into ``clk`` registers through up to sixteen hold buffers,
which the tree and route stages had placed while the top's clock was later.
top-16 kept one buffer of lateness and still read 5.0 ps, and its flat
timing missed hold at SS by 13.7 ps on 23 ``win_data`` inputs into the
dispatcher. top-17 took all three out and let the resizer repair setup with
a 15 ps margin straight after the balance (18 cells resized), which met flat
timing everywhere, but left the top's hold buffers at 7.63% of its own cell
area.

The cause was at the tree stage. It pads the top's branch against the lane
pins' arrival on wires estimated from placement, which came out about 90 ps
later than extracted (326 to 352 ps against 233 to 248 ps), and the route
stage then placed hold buffers against that late clock. The tree stage's
target now comes down by 90 ps. In top-18 the trunk balance found the top's
registers 25.6 ps early and added one buffer. Hold repair placed 551
buffers at the tree stage, 696 at the route stage and 34 at the ECO. A trial of an input hold
repair at the ECO, timed from the earliest lane pin and the lane's shortest
tree, asked for 335 buffers and broke setup by 40.5 ps, and was dropped.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-13
     - top-17
     - top-18
   * - Flat setup, SS, func (ps)
     - 5.7
     - 18.5
     - 18.5
   * - Flat hold, SS, func (ps)
     - -15.5
     - 9.0
     - 1.9 (0.8 in the shift mode)
   * - Flat hold, FF (ps)
     - 8.2
     - 8.2
     - 8.2
   * - Insertion, clk (ps)
     - 650.3 (a top register)
     - 537.8
     - 535.2
   * - Skew over clk, flat (ps)
     - not measured
     - 55.1
     - 51.6
   * - Top hold buffers, share of its cell area
     - not measured
     - 7.63%
     - 4.77%

Not done
--------

The 90 ps correction is a measured constant of this trunk, not derived from
its wires. A trunk that moves needs it measured again, which the trunk
balance's report of each lane pin shows.
