=============================
Ferrierite-VIT design review
=============================

The plan was reviewed against the Ferrierite-VIT block specification before
any design work, by working concrete cases through it and recomputing its
budgets. Every finding below changed the plan as its fix says, and the
Ferrierite-VIT specification holds the result. A second reading of the plan
gave the cases in the second table.

The last column names the testbench run or flow run that covers each finding.
Testbench runs are named by their ``+test`` value, and every one of them
passes on the RTL. Layout runs are named by their record in ``runs/``.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Both event slots are full and the seed lookup already sends chunk C's
       windows while C's header waits. They match no open chunk and are
       dropped with their ``last``, so C never closes and both slots lock.
     - high
     - An unmatched window is held with ``win_ready`` low until the next
       header, and is dropped only if it still matches nothing then.
     - ``ahead``
   * - R2
     - At N = 12 with event beats 40 cycles apart, a window loaded at the
       header overtakes the broadcast at word 15 and reads the previous
       chunk's events.
     - high
     - Each event slot keeps a written count, and emission never reads past
       it.
     - ``directed`` (event beats at half the recurrence's rate), four-state run
   * - R3
     - With the subtract of n at write-back, the 96-way minimum has one cycle
       between the last group of one event and group 0 of the next. A bubble
       per event gives about 3,600 cycles.
     - high
     - Metrics are stored before n is subtracted, and the subtract happens
       as the next event reads them, which leaves about 13 - L cycles.
     - ``cases``, ``random`` and ``workload`` against the model at N = 12.
       Sign-off timing of the routed lane (runs/lane-2.rst), +12.6 ps setup.
   * - R4
     - Both resets asserted clear the divider phase and stop ``clk_axi``, so
       synchronous resets on it never act, and an AXI synchronizer released
       first never releases.
     - high
     - Three derived resets. Power-on clears the divider and configuration on
       ``clk``, and the AXI reset ends two ``clk_axi`` edges after the clock
       restarts.
     - ``power_on`` (both release orders), four-state run after reset
   * - R5
     - A THRESHOLD write during ``rst_n`` answers OKAY and is lost, a model
       write reaches lanes in reset, and the first chunk after reset runs
       with zero costs.
     - high
     - Configuration is cleared only at power-on. Model writes during the
       main reset end with SLVERR and no effect.
     - ``power_on`` (writes during ``rst_n``), ``resets``
   * - R6
     - With 16 credits refilled from ``win_*`` the block is never idle, so the
       first of the model writes stalls forever. In a gap a window sees a
       half-new table.
     - high
     - The run bit gates intake, STATUS shows the drained state, and model
       writes are accepted only then.
     - ``reload``
   * - R7
     - ``rst_n`` after beat 30 of a chunk makes the next data beat a header,
       so every later chunk is 31 beats off with a bogus tag.
     - high
     - ``ev_first`` and ``win_first`` mark first beats, and receivers
       resynchronize on them and count framing errors.
     - ``framing``, ``resets``
   * - R8
     - The lane ports carry only the two buses, so transition costs had no
       way in, and direct wires would let costs change in mid-alignment.
     - high
     - Every window carries a cost word in WIN_HEAD, latched with the window.
     - ``directed`` (costs changed between two identical windows)
   * - R9
     - With four windows per chunk, event slots held through traceback and
       the collector idle each lane for about 256 cycles, and the figure
       reaches about 3,600.
     - medium
     - The slot is freed when every window has reported DONE, the collector
       has four entries, and dispatch prefers lanes with two credits.
     - ``workload``, ``FIGURE alignment_cycles`` 2,364 at N = 12 (316 beyond the recurrence, at most 328)
   * - R10
     - At start-up a second window reaches an idle lane while the loader
       still reads the first one's bases, so parameters mix.
     - medium
     - Two raw-window buffers, one per credit.
     - ``ahead`` (sixteen windows into idle lanes)
   * - R11
     - Two identical windows of one chunk on a busy and an idle lane give a
       result index that follows arrival order.
     - medium
     - The collector compares (score, window index) as one key, lowest
       index winning.
     - ``directed`` (identical windows at indices 1 and 3)
   * - R12
     - The pins of every macro lie on one 42 um edge, so columns are one
       macro wide, and four in a column (168 um) exceed a 165 um lane.
     - high
     - Three macro columns with a 10 um escape channel and no column of four.
     - lane floorplan and routing (runs/lane-1.rst, zero overflow and zero router violations), floorplan target script
   * - R13
     - A 10 um east spine has about 273 usable M4 and M6 tracks for about 330
       nets, plus 220 notch-edge port nets.
     - high
     - East spine 20 um, west spine 40 um, no straps on their M4 and M6, and
       the notch ports on the vertical notch edge.
     - top global and detailed route (runs/top-route-pins.rst), zero overflow
   * - R14
     - OCV taken as 5% of the period ignored about 580 ps of unshared clock
       path on each side and left the far link 46 ps short. The insertion
       budget had the same error.
     - medium
     - OCV on unshared clock and data paths, 480 ps top side and 150 ps lane
       side, insertion 270 + 320 ps (620 ps derated).
     - flat timing of the links at SS, and the insertion check: 601 ps at the latest clock pin (runs/top-trunk.rst)
   * - R15
     - The IR feed pitch was not stated, and feeding from every strap shows
       almost no drop.
     - medium
     - Feed points on M9 no more than 50 um apart, derived from the 2% share.
     - sign-off ``ir`` in the top's whole run on top-18, with bumps 40 um
       apart for each net in columns on the lanes' centre lines: 1.32% VDD,
       1.63% VSS (runs/signoff-top-18-whole.rst, runs/top-grid.rst)

Second reading
==============

.. list-table::
   :header-rows: 1
   :widths: 5 36 31 28

   * - Case
     - Failing case
     - Outcome
     - Covered by
   * - 1
     - A reused event slot still shows the old chunk's count of 128. A window
       dispatched right after the new header, with the events 200 cycles
       late, aligns against the old chunk's events.
     - Held for the plan, fixed in the specification. SLOT_OPEN zeroes the
       count before any word or window of the new chunk.
     - ``ahead`` (200-cycle pause after the header)
   * - 2
     - A saturating 12-bit metric loses path cost, so a window whose paths
       all cost 12,800 can score 4,095 and match.
     - Held for the plan, fixed in the specification. Metric widths cover the
       largest spread over 256 events (130,305), so no metric saturates.
     - ``cases`` with the model's largest-score and largest-metric cases
   * - 3
     - A chunk cut short by a segmenter reset, or one whose ``last`` window
       is lost, never closes. Lanes wait forever and only ``rst_n`` recovers.
     - Held for the plan, fixed in the specification. SLOT_CLOSE completes
       the count, later windows close older chunks, and both give an error
       result.
     - ``framing``
   * - 4
     - Clearing the run bit in mid-chunk also stops the rest of the chunk, so
       the lanes wait and the drained state never comes.
     - Held for the plan, fixed in the specification. A clear run bit blocks
       only new headers.
     - ``reload`` (run cleared in mid-chunk)
   * - 5
     - Configuration flops on ``clk_axi`` never see an edge while the
       power-on reset holds, so they power up random.
     - Already handled for the configuration, which is on ``clk`` and runs
       during the power-on reset. The four-state run of the synthesized top
       then showed that the request flops on ``clk_axi``, unreset while the
       clock is stopped, could still write CTRL, so configuration writes now
       wait for the AXI reset to release.
     - ``power_on``, four-state run after reset on the RTL and the netlist

Release 1.1 review
==================

The MATCHES change (the specification, Release 1.1) was reviewed the same
way, with the specification and the released design, before the ECO was
written. The plan was changed as each fix says.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The lane's design reads every RTL file and the shared bench. The patch
       changes three of them and the bench, so the top's ``levels`` check
       finds the release 1.0 lane run on other RTL, and the ECO top never
       passes.
     - high
     - The lane gets ``signoff/fvit_lane_matches.toml`` on the patched copy
       with the released GDS and views, run whole before the ECO top.
     - whole run of the lane's ECO configuration, then ``levels`` at the ECO
       top (runs/release-1.1.rst)
   * - E2
     - A result taken at ``clk`` edge E-1 before the ``clk_axi`` edge E that
       takes a read address is not in the read, and nothing in the interface
       specification says so, for CHUNKS as for MATCHES.
     - medium
     - One row under Where requests meet for every counter, with the edge
       that the pipeline gives.
     - ``counters``: matching results at E-2, E-1 and E around reads of
       MATCHES and CHUNKS
   * - E3
     - Scan shift and the floorplan check read release 1.0's placed DEF, and
       the four-state run its RTL and netlist, so a new flop left off the
       chain would pass unseen.
     - medium
     - The ECO writes its own DEF, netlist and RTL copy, and the own checks
       of 1.1 read those.
     - ``make signoff-matches-checks``, with a fault that cuts the new chain
       segment and must fail scan shift
   * - E4
     - The frozen clock tree leaves no legal way to clock 33 flops. 33 new
       sinks on one leaf exceed the fanout limit of 32, and spreading them
       over released leaves moves released arrivals or resizes a frozen
       driver.
     - medium
     - Added leaf buffers are allowed under the frozen table's exceptions by
       name, counted in ``cells_added``, and the insertion and skew check
       covers the branch.
     - sign-off ``frozen``; insertion and skew check on the ECO top

Release 2.0 review
==================

The base-layer revision with spare cells (the specification, Release 2.0)
was reviewed the same way, with the specification, the released design and
the sign-off command's help, before the new layout was started. The plan was
changed as each fix says.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The lock now holds release 1.1's RTL, while ``make release`` at
       229d82d and ``make release-1.1`` at 29fcc9b read ``rtl/`` with
       release 1.0's text. Their ``lock`` check fails, and the release bars
       leave nothing open, so neither earlier release can be signed off
       again from its commit.
     - medium
     - The lock holds the RTL of the release under work, and releases 1.0
       and 1.1 stand on their recorded release runs. A rebuild from a
       release's commit gives its layouts and views, and the release notes
       say that its ``lock`` check then fails.
     - doc/release.rst, Rebuilding a release, which gives each release's
       commit and make target
   * - S2
     - Flat port hold at SS on ``win_data`` into the dispatcher is +0.8 ps
       in release 1.1, down from +1.9 ps after an ECO that added no cell on
       the path, and no stage aims at it, because hold is repaired at FF
       only. A new lane tree with 48 more sinks moves the target of the
       top's branch, the trunk balance works in steps of about 26 ps, and a
       top branch 1 ps later fails flat hold at SS.
     - medium
     - The timing ECO stage of both levels also repairs port-path hold at
       SS, against the flat clock reference of both levels, with about
       5 ps of margin.
     - flat timing check, hold at SS in both modes (``make checks``);
       sign-off ``slack`` at SS on the lane; the repair in the top's and the
       lane's timing ECO stage (``flow/eco.tcl``)
   * - S3
     - With a 60 um reach, a fix that puts a spare NAND2 into the
       ``win_first`` path (+44.9 ps at SS) adds 120 um of wire and a gate
       driving 11 fF, at least 100 ps, and with the base layers kept no
       cell can be resized.
     - medium
     - Reach is 20 um at both levels, with about 24 groups at the top, and
       each group's NAND2 and NOR2 pairs hold one low-threshold gate.
     - spare check (``scripts/check_spares.tcl``, ``make check-spares``),
       which measures the reach at both levels

Release 2.1 review
==================

STATUS.result_waiting as a metal-only fix with the spares of release 2.0
was reviewed the same way, with the specification, the plan and the release
2.0 RTL, interface and integration notes, before the ECO was written. The
plan was changed as each fix says. The ECO was built and judged at commit
6372147 and not released, and STATUS[2] now stands in the RTL (the
specification, STATUS.result_waiting), so these rows hold for that commit.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The lane's design reads every RTL file and the shared bench, which the
       patch changes, so a 2.1 top whose lane points at release 2.0's lane
       run fails ``levels``, as in release 1.1.
     - high
     - The lane gets ``signoff/fvit_lane_status.toml`` on the patched copy
       with release 2.0's lane GDS and views, run whole before the 2.1 top,
       whose lane macro reads that run's report.
     - the release run's ``levels`` check at the 2.1 top
       (runs/release-2.1.rst)
   * - T2
     - Connecting spare pins alone changes no function, because read data
       bit 2 keeps release 2.0's cone, in which synthesis folded the old
       constant 0. A result offered with ``res_ready`` low then reads
       STATUS bit 2 as 0 where the patched RTL gives 1.
     - medium
     - The input pin that takes the old read term of bit 2 moves onto the
       new gate's output, and the ECO's list names it beside the spares it
       used.
     - sign-off ``equiv`` and ``rtl``; ``make equiv-status``, which also
       gave NOT-EQUIVALENT on the ECO netlist with that pin put back
       (runs/eco-status.rst); the ``waiting`` bench run; the spare check on
       the list
   * - T3
     - "Reads 0 from the second ``clk`` edge of the main reset" is one read
       early. With a result offered and the reset asserted before edge 101,
       ``res_valid`` clears at 101, but the sampling register, which has no
       reset, takes 1 there, so a read whose address is taken at 102 returns
       bits [2:1] = 11 and the first 0 is at 104.
     - low
     - The field reads 0 once E-1 is at or after the reset's second ``clk``
       edge, and the register stays without reset, so that the spare flop
       is equivalent to it.
     - the ``reset_status`` bench run, reads at the reset's second edge
       (expects 1) and at the fourth (expects 0)
   * - T4
     - Sign-off's DRC at the top runs the deck on a random fifth of the
       10 um windows, and the fix's wires cross about eight of them, so a
       draw checks none of them about one time in six.
     - low
     - The record lists the windows that the changed nets cross, which of
       them the run's draw covered, and which were checked only by the
       router's rules.
     - ``make status-drc-windows`` in the release run
       (runs/release-2.1.rst, runs/eco-status.rst)

Window matching
===============

The rule for windows that match no open chunk (the specification, Windows)
changes the architecture, so the cases that led to it are kept here in the
same form.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Headers run a chunk ahead of the windows. A window whose tag no chunk
       has comes once chunk B's header is taken and before B's windows. It
       closes B with an error, B's first window then matches nothing and
       closes C, and so on, so every later chunk ends with an error result
       for as long as headers stay ahead.
     - high
     - The top keeps the tags of the chunks closed by an unmatched window
       and drops their windows, which close nothing. A window that matches
       an open chunk clears them. W2 sets how many are kept.
     - ``directed`` (a stray in front of a waiting chunk's windows, a stray
       against a header one edge on either side, and a stray with two chunks
       waiting)
   * - W2
     - As in W1, with three stray windows in a row, or the three windows of
       a chunk whose header was lost. Each closes the chunk waiting when it
       comes, the third closure pushes the first chunk's tag out of the two
       kept, that chunk's windows close the chunks after them, and the
       cascade of W1 starts again. Any list that drops its oldest tag fails
       the same way.
     - high
     - The kept list has four entries and takes a tag only with room, so no
       tag is pushed out. With no room, an unmatched window closes nothing
       and is dropped while a chunk waits. A chunk that then receives no
       window at all is closed only by a later chunk's window that comes
       after its header, and two such chunks in both event slots wait for
       the main reset (the specification, Windows).
     - ``directed`` (three strays with headers a chunk ahead, and the three
       windows of a chunk whose header was lost)

Resets and the register port
============================

The register port's apply term and the reset of the pore-model path (the
specification, Clocks, resets and test) change the reset scheme, so the cases
that led to them are kept here in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A COSTS write is taken at ``clk_axi`` edge E with ``bready`` low, and
       ``axi_rst_n`` falls before ``clk`` edge E+1. The AXI reset blocks the
       apply term of about 100 ``clk`` flops, so the write is lost, and a
       fall near a ``clk`` edge could load part of a register.
     - high
     - Apply is qualified by a ``clk`` flop that the power-on reset clears
       and the first ``clk_axi`` edge after it sets, so no asynchronous reset
       reaches a ``clk`` flop's data or load enable.
     - ``resets`` (a write to each writable register just before an AXI
       reset) and ``power_on`` (a write taken as power-on asserts)
   * - R2
     - A MODEL_DATA write is answered OKAY and advances MODEL_ADDR, and
       ``rst_n`` falls before the word has passed the model load, the lane
       link and the lane's model write, all of which the main reset clears.
       The lanes keep the old entry.
     - high
     - The model word's path completes whatever the main reset does: the
       model load and the link's valid flops take the power-on reset, and
       the lane takes a MODEL word even in reset. One ``clk`` flop of the main
       reset decides both the response and the increment.
     - ``reload`` (the main reset falling at each edge from E-1 to E+4 of an
       entry's write)

Settled while writing the specification
=======================================

These points were open in the plan and are now rules of the specification.
They change no architecture, so they have no review of their own.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Point
     - Rule
   * - A window held for a chunk whose header is not yet taken kept the block
       from the drained state while run was clear, so a reload could wait
       forever.
     - Such a window does not clear STATUS.drained. It aligns after the next
       header, with the new table.
   * - A header where a data beat was expected could be read as discarded.
     - The chunk in progress is broken and the header starts the next chunk.
   * - A chunk of 256 windows overflows the 8-bit window count of the result.
     - The count saturates at 255. A chunk takes at most 256 windows, and
       later ones are dropped.
   * - ``clk_axi`` flops at a short insertion face ``clk`` flops at about
       590 ps, which costs hold on every path between them.
     - The ``clk_axi`` tree is built to about 400 ps, and the rest is fixed
       with hold buffers.
