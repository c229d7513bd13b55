Top, first detailed routes
==========================

The first detailed route of the top did not converge. After the first pass
it had 1,670 violations, and twelve more iterations left it between 566 and
1,873. Nearly all of them sat on the notch edge at x = 403.65 um, with a
few dozen on M8 and M9 across the whole die::

    566 Outside Die, 506 Short, 408 RightWayOnGridOnly, 332 Cut Short,
    55 Metal Spacing, 4 Cut Spacing, 2 Lef58SpacingEndOfLine

    violation type: Cut Short
        srcs: net:res_data[0] obstruction:
        bbox = (403.6500, 221.6640) - (403.6560, 221.6880) on Layer V4

    violation type: Metal Spacing
        srcs: net:VDD net:VSS
        bbox = (3.4800, 7.8800) - (802.5520, 8.6800) on Layer M8

Causes and fixes
----------------

Every pin row was placed with its shapes centred on the die edge, so half
of each pin lay outside the die, and the rows were off the track grid of
their layer. The router blocks everything outside the L and flagged each
access. The notch pins came first because they face the blocked notch.
Moving them in by half a pin length removed the outside-die markers there
but left 522 end-of-line, off-track and short markers against the
blockage. With the notch rows on M4 tracks and 0.1 um back from the edge,
the notch was clean, and the same kinds of marker (232 after twelve
iterations) showed at the west and south rows. Every row is now on its
layer's tracks and 0.1 um inside its edge.

The M8 and M9 straps are 1.6 um wide with 0.8 um between VDD and VSS, but
the technology asks 1.0 um between wires over 1.0 um wide along a run of
1.8 um or more. They now stand 1.2 um apart.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Violations left
   * - top-4
     - none
     - 566 to 1,873, not converging
   * - top-5
     - notch pins 42 nm in, M8 and M9 straps 1.2 um apart
     - 522, all on the notch pins
   * - top-7
     - notch rows on tracks and 0.1 um back
     - 232 to 468, all on the west and south rows (stopped)
   * - top-8
     - every row on tracks and 0.1 um back
     - 0 from the fifth iteration
