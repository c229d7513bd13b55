Function checks: mutants, coverage and run time
===============================================

Sign-off judges the RTL of both levels with the top-level testbench. The lane
is judged where it stands, as ``dut.u_lane0`` inside the top, so both levels
share one bench and one list of runs. The first mutant run at the top used
the RTL of commit "Block configuration writes until the AXI reset releases",
and every other run below used that of "Stage each lane's load word beside
the top before its launch flop". The second commit changed only
``fvit_lane_link.sv``.

Mutants at the top
------------------

With no mutant on, every run passed from both of the check's starts (zeros
and ones). The first full run fell one short of the bar:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 399 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

One of the five survivors was the AXI reset synchronizer stuck released
(``u_axi_reset.u_sync.synced_n`` stuck at 1). The ``resets`` run asserted
``axi_rst_n`` with the AXI side idle, so nothing was left on the bus for the
reset to clear. The run now asserts it while a write response waits on a low
``bready`` and keeps a read address offered all through the reset. The
response must be withdrawn by the second ``clk_axi`` edge and the address
must never be taken, which the interface description requires. The write
itself was taken before the reset and rewrites the threshold with its own
value, so the traffic in flight is not disturbed.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
     - Bar
   * - All modules
     - 25 of 30
     - 26 of 30
     - 26
   * - Control logic
     - 16 of 20
     - 16 of 20
     - 14

Catches by run, after the change: ``ahead`` 17, ``power_on`` 13, ``directed``
4, ``framing`` 4, ``resets`` 3 and ``random`` 1.

The survivors that remain are all inside lanes. For most of them we think no
sequence at the top's ports can show them, for the reasons below, but no
proof was run and the check's own analysis left them undecided.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - ``fvit_traceback.sv:100``, ``next[0]`` stuck at 1
     - The decision stored for position 0 is always stay, since step and
       skip have no source there, so an extra one-hot bit at position 0
       adds nothing to the move.
   * - ``fvit_lane_ctrl.sv:95``, ``phase == IDLE`` read as DRAIN in
       ``loader_start``
     - It changes when a load may start while a loaded window waits for its
       recurrence. We found no case in which that moves a result or a
       credit.
   * - ``fvit_lane_ctrl.sv:93``, ``loader_busy`` stuck at 0 in
       ``begin_recurrence``
     - A load that is still running in IDLE always fills the buffer that the
       next recurrence waits for, so ``loaded[run_buffer]`` is low whenever
       the loader is busy.
   * - ``fvit_acs_array.sv:236``, ``compare_valid`` stuck at 1 in
       ``survivor_write`` (two lanes, one in each draw)
     - The compare stage's group follows the issue counter, which is back at
       group 0 whenever no group is issued, so the extra write condition
       never holds outside a valid compare.
   * - ``fvit_lane_rx.sv:192``, ``is_model`` inverted at a holding gate
     - The load bus keeps its last word while ``ld_valid`` is low, and
       MODEL words come from single AXI writes, many cycles apart, so the
       idle cycle after each word captures the same entry.
   * - ``fvit_lane_rx.sv:172``, ``bases_word == 6`` stuck at 1
     - The loader reads one base a cycle and reaches the bases of word w
       about 16w cycles after it starts, while the top sends the window's
       words at least every other cycle.
   * - ``fvit_lane_ctrl.sv:274``, ``fetch_arrival[1]`` stuck at 1 in the
       event queue
     - The queue then reloads a word from the event SRAM's read data in
       every cycle without a pop. The read data holds the last word read,
       through writes too, and that word is already in the tail whenever
       the queue is full.

Mutants at the lane
-------------------

The lane's own run list held only ``workload``:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 142 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

Its survivors included the SLOT_CLOSE decode (``is_close`` stuck at 0), which
only broken chunks use, the reset value of ``buffer_full``, and three bits of
the emission datapath, two of which random traffic now catches. The lane now
runs the same nine runs as the top (``designs/fvit_lane.json``):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 178 s

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
     - Bar
   * - All modules
     - 23 of 30
     - 27 of 30
     - 26
   * - Control logic
     - 16 of 20
     - 19 of 20
     - 14

Catches by run, after the change: ``power_on`` 31, ``resets`` 6, ``framing``
3, ``random`` 2, ``directed`` 2, ``ahead`` 1 and ``cases`` 1. The survivors
are listed below.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - ``fvit_emission.sv:121``, a bit of ``pair_high`` stuck at 0 in one
       emission unit's product
     - Not analysed further.
   * - ``fvit_result_tx.sv:33``, bit 22 of the reset value of ``rs_data``
     - The top takes ``rs_data`` only with ``rs_valid``, so the word before
       the first result never reaches a top port.
   * - ``fvit_traceback.sv:95``, the skip bit of one position's move stuck at
       0
     - It shows only when the best path of a window aligned in lane 0 skips
       from that one position. A directed window could force it, and none
       does yet.
   * - ``fvit_window_loader.sv:60``, ``start`` inverted as the condition that
       loads ``loading_buffer``
     - Not analysed further.

Coverage
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - Top
     - 99.5% (1,108 of 1,114)
     - 98.7% (451 of 457)
   * - Lane
     - 99.5% (1,108 of 1,114)
     - 98.7% (451 of 457)

The check counts every RTL module at both levels, and with the same runs the
figures are the same. Nothing is excluded. The branches not reached are the
saturation of FRAMING (65,535 framing errors) and of the collector's window
count (256 windows in one chunk), a window tag that matches both open chunks,
the dispatch state machine's default item, and two cases of the lane's event
queue in which a word arrives in the same cycle as a pop while the queue holds
one or two words.

Build and run time
------------------

Verilator inlines every task and function at each call, and the test process
called the register tasks about 200 times and the chunk planner 17 times,
each with its loops and reference functions inside. The AXI master now checks
each access against the answer that the caller queued with it, and chunks are
planned in one process, as the alignments already were. The checks are the
same as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Largest generated C++ file
     - 9.3 MB
     - 3.9 MB
   * - Build as the README gives it, three threads
     - 118 s
     - 49 s
   * - Build and compile in the sign-off bench
     - 46 s
     - 19 s
   * - Nine runs one after another, README build
     - 19 to 21 s
     - 19 to 23 s

The run time did not change, and the spread is the load of the shared
machine. In the sign-off bench check the nine runs took 10.9 s of wall time
together (``cases`` 4.0 s), well under the 40 s budget.

Gate-level simulation
---------------------

There is no final netlist yet, so ``gatesim`` has not run. The bench judges
no output before reset has acted. The port checks start on the third cycle of
``rst_n`` low and on the second ``axi_clk`` edge of ``axi_rst_n`` low, and the
unknown-value checks and the spurious-response check start only after both
resets are released. Every run passed from random starts of the RTL, with the
bench's own variables random too, at three seeds. The ``resets``,
``power_on``, ``directed`` and ``workload`` runs also passed in the four-state
simulator.
