Lane, shift mode in the repair
==============================

Sign-off timing of the first lane layout (lane-1) passed every functional
check, setup by 3.0 ps at SS, but failed hold in the scan shift mode at
every corner and the slew limit on the scan enable::

    fail hold/shift/FF: -0.010806 ns (at least 0), ld_data[27] to u_rx.word[27]$_DFF_P_/D;
        40 of 19212 endpoints miss
    fail slew/func/SS: 208 pins over; worst u_acs.metric_store[1][182]$_DFFE_PP_/SE 0.2966 ns (at most 0.16)

The flow timed only the functional constraints, in which ``scan_en`` is held
low by case analysis. Repair therefore never saw the shift paths, and left
``scan_en`` as one net to 9,230 pins.

Fixes
-----

The clock tree, routing and ECO stages now read both modes
(``flow/modes.tcl``): the functional mode at SS and FF, and scan shift as a
scene of its own at FF for hold. Design repair at the routing stage then
built a buffer tree on ``scan_en`` (the port now drives four pins).

The shift misses were all on lane inputs. The shift constraints gave them
a minimum input delay of 0, against 20 ps in the functional mode, although
the same top flop drives each input in both modes. Hold buffers for the
shift mode would have taken the functional setup slack of the same paths
(2.5 ps), and repair refused them::

    [INFO RSZ-9488] 44 endpoints that miss hold take setup slack, which setup repair has to win back.
    [WARNING RSZ-9487] That is taken back: setup repair did not win the slack back.

The shift constraints and the sign-off port budget for the shift mode now
keep the 20 ps minimum on lane inputs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-1
     - lane-2
   * - Sign-off setup, worst over modes and corners (ps)
     - 3.0
     - 12.6
   * - Sign-off hold, worst (ps)
     - -10.8 (shift, FF)
     - 3.7
   * - Slew misses at SS
     - 208
     - 0
   * - Router's extracted setup and hold before the ECO (ps)
     - -4.9 and -1.8
     - 6.1 and 6.0
   * - Hold buffers (share of cell area)
     - not measured
     - 2,762 (3.55%)

Sign-off ran ``slack`` and ``electrical`` only. The ECO stage found
nothing to repair in lane-2 and left the routed database as it was.
