Top, clock trunk spacing
========================

The top's clock trunk is built by script (``flow/clock_trunk.tcl``): a
root buffer at the inner corner, one chain of equal buffers to each of the
eight lane clock pins, and two branches of their own for the top's
registers and the divider gate, under which the tree builder then works on
the tap nets alone. The chains to near lanes overshoot along the spine and
come back, so that every chain has the same number of steps of the same
length.

First try
---------

Six BUFx12f buffers a chain, 51.5 um apart over the longest path of
360 um. The lane pins were reached between 329 and 361 ps at SS, late
derate included. With the lane's own tree (255 ps in its slow view, 268 ps
derated) the lanes' registers would sit near 615 ps, and the top's branch
needed eight delay buffers to follow them. That leaves only about 35 ps
under the 650 ps cap. The per-stage delay was the cause: about 40 ps in the
buffer and 17 ps in 50 um of wire, seven times over::

    clk_trunk_u_lane0_1/A    84.0 slew 119.6
    clk_trunk_u_lane0_1/Y   137.8 slew  26.2
    clk_trunk_u_lane0_2/A   154.9 slew  58.3

Longer steps
------------

With 90 um asked for, the chains have four buffers 72 um apart and the
lane pins see 315 to 339 ps (mean 329 ps). This spacing is the one in use.

A third run with three BUFx16f buffers 90 um apart made the pins spread
from 285 to 350 ps. The overshoot folds a chain back on itself, and with
so few stages a fold shortens one step a great deal, so balance suffered
more than speed gained. It was reverted.

.. list-table::
   :header-rows: 1

   * - Chains
     - Lane pins at SS (ps)
     - Spread (ps)
     - Top branch padding
   * - 6 x BUFx12f, 51.5 um
     - 329 to 361
     - 32
     - 8 buffers
   * - 4 x BUFx12f, 72 um
     - 315 to 339
     - 24
     - 7 buffers
   * - 3 x BUFx16f, 90 um
     - 285 to 350
     - 65
     - 5 buffers

Open
----

The trunk at about 330 ps is over the plan's 270 ps share, while the lane
tree (about 270 ps derated) is under its 320 ps, so the sum still fits the
650 ps cap. The flat insertion and skew have not yet been measured on the
routed levels with the project's clock tree check.

Balance on the routed database
------------------------------

Flat timing of top-8, with sign-off's extracted parasitics for both
levels, showed that the routed chains are not balanced at all, although
the estimates at the clock tree stage were::

    PASS insertion_delay/clk: 619.8 ps at the latest of 76044 clock pins (at most 650)
    PASS insertion_delay/u_lane3: 219.1 ps at the lane's clock pin (at most 650)
    PASS insertion_delay/u_lane5: 342.4 ps at the lane's clock pin (at most 650)
    FAIL skew/all: 161.7 ps over 76044 clock pins of clk (at most 120)

The chains that fold back on themselves (lanes 2, 3, 4 and 6) came out up
to 120 ps early, and the top's registers sat near the early lanes.
Estimates from the placement cannot see where the router puts each chain,
so the balance is now finished in the ECO stage on extracted wires
(``flow/trunk_balance.tcl``). Every lane pin earlier than the latest gets
BUFx4f buffers in front of it, the top's branch follows the lanes, and the
divided clock comes up to 430 ps, which narrows its skew to the registers
on ``clk``. The first try counted 22 ps a buffer, from the estimates, and
rounded to the nearest. The buffers gave 25 to 33 ps each on routed wires,
so the lanes overshot the latest pin by up to 23 ps, which would have put
the latest register at about 659 ps. The counts now take 26 ps a buffer and
round down (21 buffers in all).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-8
     - top-10
   * - Lane pins (ps)
     - 219 to 342
     - 351 to 373
   * - Latest register or SRAM clock pin (ps, at most 650)
     - 619.8
     - 647.3
   * - Divided clock, latest (ps, at most 450)
     - 401.5
     - 417.4
   * - Skew within a lane (ps, at most 60)
     - 39.9
     - 39.9
   * - Skew across the die (ps, at most 120)
     - 161.7
     - 61.8

Both columns come from the project's clock tree check on sign-off's
netlists and extracted parasitics of both levels at SS. Every limit is met
in top-10, but the latest register is only 2.7 ps under the cap. The far
chains are not padded and set the arrival of every other lane, so the
trunk's own delay (about 330 ps to the lane pins before the balance,
against the plan's 270 ps share) was the figure to win back.

Stronger chain buffers
----------------------

top-11 builds the chains of BUFx16f in place of BUFx12f, with the same four
stages 72 um apart. On routed wires the latest lane pin came 46 ps earlier,
and the balance needed 12 buffers instead of 21. The figures below are the
same check, with the top's parasitics from the router's own extraction,
which read 5.7 ps lower than sign-off's on top-10.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-10
     - top-11
   * - Lane pins after the balance (ps)
     - 348 to 367
     - 304 to 320
   * - Latest register or SRAM clock pin (ps, at most 650)
     - 641.6
     - 594.9
   * - Divided clock, latest (ps, at most 450)
     - 417.3
     - 429.1
   * - Skew across the die (ps, at most 120)
     - 58.7
     - 56.2

With sign-off's parasitics for both levels, top-11 reads 601.0 ps at the
latest register, 429.2 ps on the divided clock, 39.9 ps of skew within
each lane and 54.5 ps across the die. Sign-off's ``slack`` and
``electrical`` groups pass on top-11, setup by 16.8 ps and hold by 9.2 ps.

Note that the estimates at the clock tree stage put the BUFx16f chains
later than the BUFx12f ones (326 to 352 ps against 315 to 339 ps), the
opposite of what the routed wires showed. The trunk is therefore judged on
the routed database only.

The width tables of M6 and M7 allow no double-width wire, only 0.032 um
and then 0.16 um or more, so a wider trunk would need a 0.16 um rule. That
has not been tried.
