Top, hold at the result port in flat timing
===========================================

Flat timing of top-11 (both levels from sign-off's netlists and
parasitics) missed hold at FF on six result outputs, in both modes, while
the top's own sign-off met hold everywhere::

    res_data[23] (output)                 331.31  319.66  -11.65 (VIOLATED)
    res_data[20] (output)                 331.31  320.13  -11.18 (VIOLATED)
    res_data[19] (output)                 331.31  324.29   -7.01 (VIOLATED)
    res_data[5] (output)                  331.31  330.87   -0.44 (VIOLATED)

Cause
-----

The port budgets count from the mean clock arrival over the registers. In
the flat design 73,912 of the 76,044 registers on ``clk`` are in the lanes,
so the reference pin is a lane register (``u_lane7/u_acs.add_group[0]``).
The path of ``res_data[23]`` is a flop of the collector, an inverter and
the output buffer, 63 ps at FF. We measured the mean arrival of each group
of registers on the flat design, midway between early and late:

.. list-table::
   :header-rows: 1

   * - Registers
     - SS (ps)
     - FF (ps)
   * - Lanes, 73,912
     - 518.9
     - 295.7
   * - Top, 2,068
     - 531.3
     - 281.9
   * - Collector's ``res_data``, 64
     - 525.4
     - 278.5

The trunk balance puts the top's registers on the lanes' mean at SS, within
12 ps, but its delay buffers are short cells with little wire, and they
speed up more at FF than the lanes' long chains do. That leaves the top's
registers 14 ps early at FF, and the result flops 17 ps. The larger part of
the miss is the derate. A top flop and a lane flop share only the root
buffer, so the hold check takes the early arrival of the top flop (257.0
ps) against the late arrival of the lane register (326.7 ps) with 3.4 ps of
pessimism removed. At the top alone the reference is a top register behind
the same tap, and 31.6 ps come back.

More delay buffers on the top's branch would not serve. They win back only
the 17 ps of offset, not the derate, and the two that this takes at FF add
26 ps each at SS, which puts the latest top register near 630 ps and the
spread across the die near 85 ps.

Fix
---

The ECO stage of the top (``flow/port_hold.tcl``) now times the minimum
output delays of the ports on ``clk`` from the latest lane clock pin plus
the lane's tree to its latest register in the FF view (154.0 ps, derated),
which is a few ps harder than the flat reference. Each output that then
misses gets BUFx2 buffers between its output buffer and the port, one for
every 10 ps of slack it lacks, 2 ps past zero, and the constraints are read
again before the normal hold repair. ``repair_timing`` was tried for this
first and put five to nine buffers on each of 66 ports (422 in all, top
hold buffers at 6.98% of cell area), where one to three serve.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-11
     - top-12
   * - Flat hold at FF, func and shift (ps)
     - -11.6
     - 8.2, inside the lanes
   * - Flat hold at the result outputs, FF (ps)
     - -11.65 (``res_data[23]``)
     - 12.6 (``res_data[13]``), 21.2 at ``res_data[23]``
   * - Flat setup at SS, func (ps)
     - 18.5
     - 18.5
   * - Port delay buffers
     - 0
     - 40 on 30 outputs
   * - Top hold buffers (share of cell area, at most 7)
     - 5.45%
     - 5.61%
   * - Router's extracted setup and hold after the ECO (ps)
     - 19.8 and 9.6
     - 19.8 and 9.6
   * - Sign-off setup and hold of the top (ps)
     - 16.8 and 9.2
     - 16.8 and 9.2
   * - Latest register, skew across the die (ps)
     - 601.0 and 54.5
     - 601.0 and 54.5

Flat timing and the clock tree check were run with ``FLAT_SOURCE=final``
on sign-off's netlists and parasitics of this build. Sign-off of the top
ran ``slack``, ``clocks`` and ``electrical`` only. The inputs keep the top's
own reference. Taken from a lane pin, their minimum delay would carry the
FF tree into the SS scene too, about 100 ps early, and hold repair would
pad every input for it.
