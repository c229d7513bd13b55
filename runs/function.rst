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

The seven survivors that remained were all inside lanes. They are taken up
under Survivors below.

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
3, ``random`` 2, ``directed`` 2, ``ahead`` 1 and ``cases`` 1. Its four
survivors are taken up below as well.

Survivors
---------

We went through the eleven survivors of both levels again and asked, for each
one, what sequence at the top's ports would show it. Four can be shown, and a
run now fails on each of them. The other seven cannot change a port, for the
reasons in the second table below. We give a reason for each, but no proof was
run, and the check's own analysis left all of them undecided.

The four that are now caught:

- ``fvit_emission.sv:121`` (lane). Bit 1 of ``pair_high`` stuck at 0 takes
  128 off the product of emission unit 7. The clipped distance only moves when
  the product lies less than 128 above a multiple of 4,096, which random
  events seldom hit. ``directed`` now sends a chunk of eight windows whose
  bases are all A, so every position reads k-mer 0, with every event 4,058
  above that entry's mean at spread code 9. The product is then 22 above a
  multiple of 4,096. The reference gives an emission of 180 at every position,
  and the mutated lane gives 178 at positions 7, 19, 31 and so on, so its window
  wins the chunk with a lower score (45,823 against 46,335).
- ``fvit_traceback.sv:95`` (lane). The skip bit of position 23 stuck at 0.
  ``directed`` now starts with a window whose events match the k-mer at
  position 21 for 128 events and the one at 23 for the rest, with a skip cost
  of 1 and a step cost of 20. The best path skips from 21 to 23 once and
  starts at 21, and the mutant reports 23. It is the first window after reset,
  so lane 0 aligns it.
- ``fvit_lane_ctrl.sv:95`` (top, lane 2). The mutant drops the rule that no
  load starts in IDLE while the window to run is already loaded. A lane that
  takes its second window while the first is still loading then loads the
  second one during the first recurrence, and each parameter word it writes
  takes the SRAM port from an emission read. In lane 2 that is eight reads, in
  groups 1 and 5 of events 2 to 12. In the old ``ahead`` burst the windows
  shared the load bus with the chunk's events, so every second window arrived
  after the first load had ended. The burst now follows its events. Its events
  follow window 2, which lane 2 aligns, on a path that skips at every event up
  to position 94, so the path is in each early group while it is read.
- ``fvit_lane_rx.sv:192`` (top, lane 3). With ``is_model`` inverted, holding
  register 1 takes any word other than MODEL whose bits 17:16 are 01, and no
  MODEL word. It still held the right entry, because the load bus keeps its
  last word and the idle cycle after each MODEL word loaded it. ``reload`` now
  writes one group of the new table in two halves, entries 0 and 1 before the
  first traffic and entries 2 and 3 after it, which the interface allows
  (groups of four in ascending order). Eight chunks of one all-C window each
  then use entry 12'h555 of that group in every lane. The mutated lane returns
  a score of 65,535 where 255 is expected.

Both levels were run again with ``--only mutants`` and the same draw. The
top's figures before are from a rerun with the old bench, and the lane's are
those recorded above, with the same RTL and bench:

.. code-block:: text

   fvit_top   PASS  mutants      2 of 2 items passed, 859 s
              all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
              control 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
   fvit_lane  PASS  mutants      2 of 2 items passed, 291 s
              all 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
              control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Level and draw
     - Before
     - After
     - Bar
   * - Top, all modules
     - 26 of 30
     - 27 of 30
     - 26
   * - Top, control logic
     - 16 of 20
     - 17 of 20
     - 14
   * - Lane, all modules
     - 27 of 30
     - 29 of 30
     - 26
   * - Lane, control logic
     - 19 of 20
     - 19 of 20
     - 14

Catches by run, after the change, at the top: ``resets`` 16, ``power_on`` 13,
``ahead`` 8, ``workload`` 2, ``directed`` 2, ``reload`` 1, ``random`` 1 and
``framing`` 1. At the lane: ``power_on`` 31, ``directed`` 7, ``resets`` 6,
``ahead`` 2, ``random`` 1 and ``framing`` 1. Each mutant is credited to one of
the runs that fail on it, and these counts moved a lot between our two runs
of the check, so they only show which runs catch something. The seven survivors that remain:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - ``fvit_traceback.sv:100``, ``next[0]`` stuck at 1 (top, lane 5)
     - Position 0 has no step or skip source, so the ACS array always stores
       stay there. An extra one-hot bit at position 0 adds that stay to the
       move, and it feeds no other position, because a move only lowers the
       position.
   * - ``fvit_lane_ctrl.sv:93``, ``loader_busy`` stuck at 0 in
       ``begin_recurrence`` (top, lane 1)
     - A load starts in IDLE only while ``loaded[run_buffer]`` is low, and a
       load started in TRACEBACK is for the other buffer, which becomes
       ``run_buffer`` when the traceback ends. So whenever the loader is busy
       in IDLE, it is loading the buffer that the next recurrence waits for,
       and ``loader_done`` sets ``loaded`` on the edge that clears ``busy``.
   * - ``fvit_acs_array.sv:236``, ``compare_valid`` stuck at 1 in
       ``survivor_write`` (top, lanes 3 and 5)
     - The issue counter stops only at group 0, so the compare stage sees the
       last group only with ``compare_valid`` high. The exception is a main
       reset that lands while the counter is one group short of the last. The
       counter has no reset, so it then rests at the last group, and the stage
       writes the survivor row of a stale event in every idle cycle. Each of
       rows 1 to 255 is written again by the next recurrence before its
       traceback reads it, and the stale writes stop about ten cycles after
       that recurrence starts.
   * - ``fvit_lane_rx.sv:172``, ``bases_word == 6`` stuck at 1 in
       ``buffer_full`` (top, lane 3)
     - The loader may then start after bases word 0. The dispatcher sends a
       window's words only after both beats are in, at least every other
       cycle, since event words take every other cycle at most. Word w is
       therefore in the buffer 2w cycles after word 0, and the loader reads
       base 16w at the earliest 16w + 1 cycles after its start.
   * - ``fvit_lane_ctrl.sv:274``, ``fetch_arrival[1]`` stuck at 1 in the
       event queue (top, lane 7)
     - The tail then takes the event SRAM's read data in every cycle without
       a pop. Our SRAM model keeps its read data through writes and idle
       cycles, and with two words queued no read is granted, so the read data
       is the tail's own word. The macro's read data after a write cycle is
       undefined, so on silicon this mutant would corrupt the tail, but
       no test at the ports can show it with the model.
   * - ``fvit_result_tx.sv:33``, bit 22 of the reset value of ``rs_data``
       (lane)
     - The top uses ``rs_data`` only together with ``rs_valid`` (the
       collector and the dispatcher both qualify it), so the word before the
       first message never reaches a port.
   * - ``fvit_window_loader.sv:60``, ``start`` inverted as the condition that
       loads ``loading_buffer`` (lane)
     - ``loading_buffer`` then follows the loader's buffer input in every
       cycle but the one that starts a load, so it is wrong only when a load
       starts in the cycle after that input changed. The input changes only
       on ``loader_done``, and no load can start in the next cycle. The other
       buffer is then either loaded and waiting to run, or the one being run.

Coverage
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Lines before
     - Lines after
     - Branches before
     - Branches after
   * - Top
     - 1,108 of 1,114
     - 1,110 of 1,114 (99.6%)
     - 451 of 457
     - 454 of 457 (99.3%)
   * - Lane
     - 1,108 of 1,114
     - 1,110 of 1,114 (99.6%)
     - 451 of 457
     - 454 of 457 (99.3%)

The check counts every RTL module at both levels, and with the same runs the
figures are the same. Nothing is excluded. The new ``directed`` cases reach
the tag that matches both open chunks (``fvit_dispatch.sv:160``) and the
event word that arrives with a pop while one word is queued
(``fvit_lane_ctrl.sv:265``). ``workload`` now ends with a chunk of 256
windows, whose result gives 255 as its window count
(``fvit_collector.sv:258``), as the interface description asks. It adds
about 4 s to the run. These three branches are still not reached:

.. list-table::
   :header-rows: 1

   * - Branch
     - Why no run reaches it
   * - ``fvit_axi_regs.sv:304``, FRAMING saturates
     - FRAMING counts each run of discarded beats once, so it needs 65,535
       runs of at least two cycles each. That is over 130,000 cycles, 7 s or
       more at the bench's speed, on top of the 20 s that the runs take now.
       We have not worked out how cheaply the framing rules of the two buses
       let a run step the counter, and no run tries it yet.
   * - ``fvit_dispatch.sv:224``, default state
     - The state register holds seven states in three bits, and the eighth
       code cannot be reached from reset.
   * - ``fvit_lane_ctrl.sv:270``, a word arrives with two queued
     - A read is granted only with fewer than two words queued, and only one
       read is in flight, so no word can arrive while two are queued.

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

The directed cases for the survivors and the chunk of 256 windows lengthen
the runs. In the sign-off bench check the nine runs now take 20.3 s of wall
time together (``cases`` 6.7 s, ``workload`` 5.6 s), still inside the 40 s
budget. One after another with the README build they took about 30 s on the
shared machine.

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

SRAM read data and the seven survivors
--------------------------------------

Our SRAM models kept their read data through write and idle cycles, and the
event queue's survivor lived only on that. The macros do not promise it. Their
Liberty gives ``rd_out`` an arc from every rising edge of ``clk``, and the
platform's behavioural model drives an unknown word after an idle edge and the
old word of the address after a write. The models in ``macros/`` now put a
random word on the read data at the first edge that is not a read, and hold
it until the next read, and the specification (Lane, Memories) says that read
data is defined only in the cycle after a read. The models are simulation views only. Synthesis and the
layout read the macros' Liberty and LEF, so lane-2 and top-18 are not
affected.

Both levels were run with ``--only design,bench,coverage,mutants`` and the
default draw, on the frozen RTL and the bench of the run above, with the new
models (``build/signoff-probe/mutants-top-held`` and ``mutants-lane-held``,
at commit 46cabed with the models of the next commit):

.. code-block:: text

   fvit_top   PASS  mutants      2 of 2 items passed, 996 s
              all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
              control 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   fvit_lane  PASS  mutants      2 of 2 items passed, 538 s
              survivors: fvit_result_tx.sv:33 (all), fvit_window_loader.sv:60 (control)

A first version of the models put a new random word on the read data at
every edge that was not a read. It caught the same mutants, but the random
words toggled the SRAM outputs in every idle cycle and raised the lane's
power by 2.2% (86.92 mW against 85.09 mW), which no macro would do, so the
word is now held. With the held word the lane's power is 85.14 mW
(``signoff run --only power``, ``build/signoff-probe/lane-power-held``).

.. list-table::
   :header-rows: 1

   * - Level and draw
     - Models that hold read data
     - Models that scramble it
     - Bar
   * - Top, all modules
     - 27 of 30
     - 27 of 30
     - 26
   * - Top, control logic
     - 17 of 20
     - 18 of 20
     - 14
   * - Lane, all modules
     - 29 of 30
     - 29 of 30
     - 26
   * - Lane, control logic
     - 19 of 20
     - 19 of 20
     - 14

In the same runs the nine bench runs passed at both levels (12 of 12 items),
and ``workload`` still prints ``FIGURE alignment_cycles 2364``. Coverage did
not move. It is 1,110 of 1,114 lines (99.6%) and 454 of 457 branches (99.3%)
at both levels, and the three branches left are the ones named under
Coverage.

The event queue's survivor
~~~~~~~~~~~~~~~~~~~~~~~~~~

``fvit_lane_ctrl.sv:274``, ``fetch_arrival[1]`` stuck at 1 in the event
queue (top, lane 7). This one is now caught. With two words queued no read is
granted, so the tail takes the word that an idle cycle or an event write left
on the read data, which is now random. ``framing`` fails first:

.. code-block:: text

   BENCH FAIL at 13819.678 ns, cycle 16590, lost last window, next header first: chunk 5 result:
     expected tag d8df match 1 empty 0 error 0 score 939 start 0 index 0 windows 2 (02000003ab01d8df),
     seen tag d8df match 0 empty 0 error 0 score 22058 start 2 index 1 windows 2 (020104562a00d8df)

With the same change made by hand in every lane, all nine runs fail on their
results.

Lane invariants
~~~~~~~~~~~~~~~

Six of the survivors above change nothing at the ports of the top, so no
bench run can catch them. What keeps each one harmless is a property of the
lane's internal state, and we now assert those properties in every bench run
with ``make check-lane-invariants``. The bench may not reach inside the
design, so the wrapper ``tests/fvit_watch_tb.sv`` instantiates the unchanged
``fvit_tb`` and places one ``fvit_lane_watch`` per lane, tied to the lane
through hierarchical references. The checker samples at the falling edge of
``clk`` and reports each failure as an error that starts with ``BENCH FAIL``.
A run passes only when it exits 0 and still prints ``BENCH PASS``, so a run
that does not compile, times out or ends without a verdict fails.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Invariant asserted
     - Why the ports do not show it
   * - ``fvit_traceback.sv:100``, ``next[0]`` stuck at 1
     - The walk's position register is one-hot from the cycle after
       ``traceback_start`` until the traceback ends.
     - Position 0 has no step or skip source and always stores stay, so an
       extra bit there adds nothing to the move.
   * - ``fvit_lane_ctrl.sv:93``, ``loader_busy`` stuck at 0 in
       ``begin_recurrence``
     - The loader is never busy in IDLE while ``loaded[run_buffer]`` is set.
     - A load in IDLE is always for the run buffer, and ``loader_done`` sets
       ``loaded`` on the edge that clears ``busy``.
   * - ``fvit_acs_array.sv:236``, ``compare_valid`` stuck at 1 in
       ``survivor_write``
     - No survivor write happens outside RECURRENCE and DRAIN.
     - The stale writes need a main reset on group 6, and the rows they
       write are rewritten by the next recurrence before traceback reads
       them.
   * - ``fvit_lane_rx.sv:172``, ``bases_word == 6`` stuck at 1 in
       ``buffer_full``
     - A raw-window buffer becomes full only after all seven bases words of
       its window have arrived since its release.
     - The loader may start after bases word 0, but the dispatcher sends the
       other six words in time.
   * - ``fvit_result_tx.sv:33``, bit 22 of the reset value of ``rs_data``
     - ``rs_data`` reads zero from reset until the lane's first message.
     - The collector and the dispatcher read ``rs_data`` only with
       ``rs_valid``.
   * - ``fvit_window_loader.sv:60``, ``start`` inverted where
       ``loading_buffer`` is loaded
     - At every ``loader_start`` the loader's buffer input has the value it
       had a cycle before.
     - The register is wrong only when a load starts in the cycle after the
       buffer input changed, which no state allows.

On the frozen RTL all nine runs of ``make check-lane-invariants
SIM_THREADS=3`` passed in 50 s (53 s at the default of four threads). Each
run compiles again, which takes about 2 s, so the runs are made one after
the other. We then ran the same wrapper on copies of the RTL changed by
hand. The bench's own verdict stayed ``BENCH PASS`` on the first four, and
only the checker failed:

.. list-table::
   :header-rows: 1

   * - Change by hand
     - Runs failed
     - First line in ``workload`` (or as named)
   * - ``next[0]`` held at 1 in the walk
     - 9 of 9
     - ``lane 0: traceback position not one-hot: 800000000000000000000001``
   * - ``busy`` cleared a cycle after ``done`` in the loader
     - 9 of 9
     - ``lane 0: loader busy in IDLE while buffer 0 waits to run``
   * - ``bases_word == 6`` held at 1
     - 9 of 9
     - ``lane 0: raw-window buffer 0 full with only words 0000001``
   * - bit 22 of the reset value of ``rs_data`` set
     - 9 of 9
     - ``lane 0: rs_data 0000000000400000 before the first message after
       reset`` at 2.499 ns
   * - IDLE term dropped from ``loader_start``
     - 1 of 9
     - ``lane 0: load of buffer 1 starts in the cycle after its buffer input
       changed`` (``ahead``, where the bench's own verdict fails too)
   * - ``compare_valid`` held at 1 in ``survivor_write``
     - 0 of 9
     - none

The first four changes are kept as faults of the check in
``tests/faults/invariant_*.patch``, and sign-off's ``faults`` check plants
them and expects the ``FAIL lane_invariants/...`` line. The change to
``loader_start`` is left out because the ports already catch it.

The survivor at ``fvit_acs_array.sv:236`` needs a main reset that reaches a
lane while its issue counter is on group 6 of an event after event 0, and no
bench run makes one. The mutant therefore still survives sign-off's draw, and
only its invariant is asserted. A directed run that dropped ``rst_n`` on
that group in each lane made the check fail on the hand change. Timing that reset needs the lane's issue
counter, which the bench may not read, so the run was not kept.

Not checked
~~~~~~~~~~~

No proof was run for the six, and sign-off's own analysis left them
undecided. ``gatesim``, the four-state run, the scan shift and the lane
invariants read the held-word models from the release run on.
