=================================
Ferrierite-VIT specification
=================================

Ferrierite-VIT is the read filter of the sequencer SoC. For each read it takes
the first 256 events (one chunk) and the candidate reference windows that the
seed lookup proposes for that read. It aligns the chunk against every window
with a signal-space Viterbi and returns the best score of the chunk, so the
host can eject a strand that matches nothing on the target panel. The block is
built in ASAP7 at 1.2 GHz as eight hardened lane partitions (``fvit_lane``,
instances ``u_lane0`` to ``u_lane7``) and the top logic around them
(``fvit_top``).

This document is the design specification that the RTL, the reference model,
the constraints and the flow start from. The requirements it answers are in the
Ferrierite-VIT block specification. Ports, bus beats and registers as the host
sees them are in the Ferrierite-VIT interface specification. A figure measured
in the first full pass names the run that produced it, whose record is under
``runs/``. Figures still marked *estimate* rest on assumed values.

Names
=====

The locked sign-off limits use these names, so the RTL, constraints and flow
keep them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Levels (module and sign-off configuration)
     - ``fvit_top``, ``fvit_lane``
   * - Clocks (SDC)
     - ``clk`` on port ``clk`` (833 ps), ``clk_axi`` (divided, 1666 ps),
       ``clk_axi_out`` (``clk_axi`` forwarded on port ``axi_clk``)
   * - Modes
     - ``func``, ``shift`` (200 MHz, 5 ns)
   * - Size parameter
     - ``ACS_CELLS`` (N) in ``fvit_pkg``, 12, a divisor of 96 from 4 to 12
   * - Lane SRAM instances
     - ``u_pore_model0`` to ``u_pore_model3``, ``u_window_params``,
       ``u_survivor0`` to ``u_survivor2``, ``u_events``
   * - Spare cells (release 2.0)
     - ``spare_<group>_<cell>`` at each level, for example
       ``spare_07_nand2_lvt``

Alignment
=========

The trellis is the k-mer trellis of A. Beyene, Z. Wu, Y. Dawji, K. Hammad,
E. Ghafar-Zadeh and S. Magierowski, "A High-Efficiency SoC for Next-Generation
Mobile DNA Sequencing" (section Sequence Detection: Trellis Construction),
restricted to one reference window. The 96 states are the window positions.
Position p carries the 6-mer that starts at base p, so a window holds 101
bases. At event m, position p is entered from p (stay), p-1 (step) or p-2
(skip).

Recurrence
----------

For m = 1 to 255 and p = 0 to 95::

    a[m][p] = min(a[m-1][p] + c_stay, a[m-1][p-1] + c_step, a[m-1][p-2] + c_skip)
              + e(x[m], p) - n[m]

    n[m]    = min over p of a[m-1][p]

A term whose source position is below 0 is absent. Alignment is semi-global,
so event 0 may sit at any position (``a[0][p] = e(x[0], p)``, ``n[0] = 0``)
and the path may end at any position. The transition costs ``c_stay``,
``c_step`` and ``c_skip`` are 8-bit unsigned values that each window carries
from the COSTS register, so they are fixed for the whole alignment.

Each ACS decision writes a 2-bit survivor: 0 for stay, 1 for step, 2 for skip.
Ties go to stay if stay is at most both others, else to step if step is at
most skip, else to skip.

Normalization
-------------

Group 0 of event m issues one cycle after the last group of event m-1. If the
ACS subtracted n[m] at write-back, the whole 96-way minimum, its merge and the
subtract would have one 833 ps cycle, and a bubble per event would add 256
cycles to every alignment. We therefore store each metric before n is
subtracted::

    S[m][p] = a[m][p] + n[m]

and subtract n[m] as event m+1 reads the metric. The minimum over the stored
values of event m-1 then has the rest of event m. At N = 12 an event takes 8
cycles, the ACS pipeline has four stages (read, add, compare, select), and the
reduction uses the rest of the event with no cycle to spare, so an added stage
in either would break N = 12. This is the same arithmetic in a different order,
so metrics, survivors and ties are identical to the recurrence above. The
reference model must compute it the same way and check its score against a
plain dynamic programme without normalization.

Score and traceback
-------------------

The score of a window is the sum of n[1] to n[255] plus the minimum over p of
a[255][p]. This equals the minimum over p of the true path cost, so scores
compare across windows. The best final position p* is the lowest p with the
minimal a[255][p]. Traceback follows the survivors from m = 255 down to m = 1
(stay keeps p, step goes to p-1, skip to p-2), and the start position is the
position reached at event 0.

Between windows of one chunk the lower (score, window index) pair wins, so
equal scores go to the window received first and the result never depends on
which lane finished first. A chunk matches when its best score is at most the
THRESHOLD register.

Emission
--------

The emission cost e of event x under a pore-model entry (mean, s) is computed
in unsigned integers:

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Step
     - Width
     - Range
   * - d = \|x - (mean << 4)\|
     - 16
     - 0 to 65,535
   * - t = (d * K[s]) >> 12
     - 14
     - product below 2^26, t at most 16,383
   * - z = min(t, 255)
     - 8
     - 0 to 255
   * - q = (z * z) >> 8
     - 8
     - 0 to 254
   * - e = min(255, q + L[s])
     - 8
     - 0 to 255

.. list-table::
   :header-rows: 1

   * - s
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - K[s]
     - 1024
     - 861
     - 724
     - 609
     - 512
     - 431
     - 362
     - 304
     - 256
     - 215
     - 181
     - 152
     - 128
     - 108
     - 91
     - 76
   * - L[s]
     - 0
     - 0
     - 1
     - 1
     - 1
     - 2
     - 2
     - 2
     - 3
     - 3
     - 3
     - 4
     - 4
     - 5
     - 5
     - 5

The tables are K[s] = round(2^(10 - s/4)) and L[s] = round(s ln2 / 2). Spread
code s stands for sigma = 2^(6 + s/4) event units, so t is 16 d / sigma and q
is (d / sigma)^2. The cost e is therefore the Gaussian negative log-likelihood
(d / sigma)^2 + 2 ln(sigma / 64) in half-nats, saturated at 255. For example,
an event 800 units from ``mean << 4`` with s = 8 (sigma = 256) gives t = 50,
q = 9 and e = 12.

Formats and widths
------------------

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Quantity
     - Bits
     - Format
   * - Event x
     - 16
     - unsigned
   * - Base
     - 2
     - A = 0, C = 1, G = 2, T = 3
   * - 6-mer k of position p
     - 12
     - {b[p], b[p+1], ..., b[p+5]}, b[p] in bits 11:10
   * - Pore-model entry
     - 16
     - mean[11:0] in bits 15:4, spread code s in bits 3:0
   * - Window-parameter entry
     - 16
     - the pore-model entry of the position's 6-mer
   * - Emission e
     - 8
     - unsigned, half-nats
   * - Transition cost
     - 8
     - unsigned
   * - Metric a
     - 17
     - unsigned, normalized
   * - Stored metric S
     - 18
     - unsigned, a + n
   * - Score
     - 17
     - unsigned, true path cost
   * - Start position
     - 7
     - 0 to 95
   * - Window index
     - 8
     - order of arrival within the chunk, from 0

No sum wraps and no metric saturates
------------------------------------

A saturating metric loses path cost. With saturation a poor window could
report a low score and match, and the reference model would saturate the same
way, so no test would catch it. The widths above are therefore chosen so that
no metric ever reaches its top value, and the recurrence needs no
saturation.

The largest spread a metric can hold is the true cost of the worst path over
all 256 events, with every emission and every transition at its maximum:

    256 x 255 + 255 x 255 = 65,280 + 65,025 = 130,305 < 2^17 = 131,072

Every emission and cost is non-negative and n[m] is the minimum of the
previous event, so a[m][p] is never negative and never exceeds the true cost
of its best path, which is at most 130,305. The metric fits 17 bits with 766
to spare. For n, take the position q that held the minimum at event m-2. Its
stay path gives a[m-1][q] at most c_stay + e, so n[m] is at most 510 for
m of 2 or more (and at most 255 for m = 1). The stored metric is then at most
130,305 + 510 = 130,815, which 18 bits hold with room. The score is at most
130,305, and every partial sum of n is at most the score, so the score
accumulator never wraps either. A score of all ones (131,071) can therefore
never be a real score, which is why it marks an empty chunk.

Data flow
=========

Chunks
------

A chunk arrives on ``ev_*`` as a header beat with its 16-bit read tag and 64
data beats of four events. The top gives it one of two event slots and one of
four collector entries, and it is taken only when both are free. When the
header is taken the top broadcasts a SLOT_OPEN word for that slot to all eight
lanes, before any other word of the chunk and before any of its windows. This
zeroes the slot's written count in every lane, so a window that reaches a lane
before the first events of its chunk waits for them and never reads the
previous chunk's events from the reused slot. Each data beat then becomes two
EVENT words.

Event words (EVENT, SLOT_OPEN and SLOT_CLOSE) go to all lanes in the same
cycle and at most every other cycle. The free cycles between them let the
emission side read the event SRAM, which has one port.

Framing
-------

``ev_first`` and ``win_first`` mark the first beat of a chunk and of a window.
After a reset the receivers expect a marked beat. A beat out of place counts
one framing error, and the receiver discards beats up to the next marked one.
A reset in mid-chunk therefore never shifts the framing of later chunks.

A chunk that loses its framing after its header was taken is broken. The top
sends SLOT_CLOSE for its slot, which sets the slot's written count to 128 in
every lane, so windows already in the lanes finish against whatever the slot
holds instead of waiting forever. Its result carries the error bit.

Windows
-------

A window arrives on ``win_*`` as two beats. It is matched by read tag against
the open chunks that have not yet seen their ``last`` window, oldest first.
Windows arrive in chunk order, and the following rules keep the top moving
when they do not line up with the headers.

* A matched window is dispatched to a lane. Any older open chunk that still
  waits for its ``last`` window has lost it, and is closed with an error
  result.
* An unmatched window with the tag of a chunk that an unmatched window has
  closed (next item) is a late window of that chunk. It is dropped and
  flagged, and closes nothing.
* Any other unmatched window is either a stray or a window of a later chunk,
  and the top cannot tell which before the next header. If no open chunk
  waits for its ``last``, the top holds it, keeps ``win_ready`` low until the
  next header is taken, and matches it again. If chunks wait and the kept
  list (below) has room for all their tags, it closes them with an error
  result, keeps their tags, and is held in the same way. If the list has no
  room, it closes nothing and is dropped and flagged.
* A held window that still matches nothing after the next header is taken is
  dropped and flagged.
* A chunk takes at most 256 windows. Later windows of it are dropped and
  flagged.

The kept list has four entries, two closures of both event slots. A tag
enters it only with room, so no tag is ever pushed out, and a matched window
empties it, because windows arrive in chunk order, so every window of the
kept chunks came before it. A window of a chunk closed with an error
therefore never closes another chunk, however many unmatched windows come.
A stray window costs at most the chunks that were waiting for their windows
when it came, and nothing once the list is full. For example, say chunk B is
open and no window of it has arrived when a stray window comes. B is closed
with an error, and the stray is held until C's header is taken and then
dropped. B's own windows then carry a kept tag and are dropped, and C's
windows match C.

A chunk that has received a window and then loses its ``last`` is closed by
the first window of a later chunk, whether that chunk's header was taken or
not, because its own window emptied the list. Only a chunk that receives no
window at all while the list is full is not closed that way:
the next chunk's windows close it once that chunk's header is taken, and a
window that comes before that header is dropped. If both event slots come to
hold chunks that receive no window while the list is full, they wait until
the main reset. That takes unmatched windows enough to fill the list and
then chunks that lose every one of their windows. No rule with a bounded
list can close every such chunk and still never let a late window of a
chunk closed before close one.

A window flagged ``empty`` (always with ``last``) says the chunk has no
candidate. It closes the chunk with nothing aligned for it, and the result
has the empty bit set if no window of the chunk was aligned.

Dispatch and credits
--------------------

Each lane has two raw-window buffers and starts with one credit for each. The
dispatcher sends a window to a lane with two credits if there is one, and
otherwise to the next lane with a credit, rotating from the last lane used. A
window is a WIN_HEAD word followed by WIN_BASES words 0 to 6 into the buffer
that the top's per-lane alternation names (buffer 0 after reset, then 1, 0 and
so on). Its words may interleave with event and model words. WIN_HEAD carries
the cost word, which the lane latches with the window. The credit returns with
the window's RESULT word.

Release
-------

The lane reports DONE on its result bus when a window's recurrence has
finished, about 256 cycles before its RESULT. A chunk's event slot is freed
once the chunk has seen its ``last`` window and every window dispatched for it
has reported DONE, because traceback never reads events. The next chunk's
broadcast therefore overlaps the last traceback. A collector entry is freed
when its result has left on ``res_*``. Results leave in chunk order. When
``res_ready`` is held low the collector entries fill and the stall reaches
``ev_ready`` and ``win_ready``, so no result is lost.

The collector accepts a result from every lane in every cycle, so the result
bus has no ready. It compares (score, window index) as one key.

Run bit and pore-model load
---------------------------

CTRL.run is cleared at power-on. A clear run bit blocks only new chunk
headers. ``ev_ready`` follows the run bit one ``clk`` cycle late, and a
header that the port has taken opens its chunk whatever the run bit does
afterwards. Beats of a chunk whose header was taken are still accepted, and
windows of open chunks still finish. The top is drained when all of these
hold:

* run is clear,
* no chunk is open,
* every lane credit is home,
* no result is waiting to leave.

A window held at the top for a chunk whose header has not been taken does not
prevent the drained state. It can only be dispatched after a header, and no
header is taken while run is clear, so it will align with the new table.

Pore-model writes are accepted only in the drained state and outside the main
reset. A reload is therefore a mode, and no window ever sees a mixed table.
The SRAMs have no write mask, so the lane builds each 64-bit pore-model word
from four MODEL words. It keeps the entries with k[1:0] = 0, 1 and 2 in a
48-bit holding register and writes the whole word when the entry with
k[1:0] = 3 arrives. Entries must therefore be written in groups of four, in
ascending order, starting at an address divisible by four. A group written
otherwise leaves the four entries of that word undefined.

Lane
====

A lane aligns one window at a time. The window loader turns the next raw
window into 96 pore-model entries while the previous window is in traceback,
the N emission units run ahead of the ACS array, and the ACS array visits the
96 positions in groups of N, so an event takes 96/N cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Job
   * - ``fvit_lane_rx``
     - registers the load bus, decodes its words, keeps two raw-window buffers
       with their cost words and a written count for each event slot, returns
       credits
   * - ``fvit_window_loader``
     - forms the 96 6-mers, looks each up in the pore model, writes the free
       window-parameter slot
   * - ``fvit_emission`` (N)
     - pipelined emission cost, ahead of the ACS array
   * - ``fvit_acs_array``
     - N ACS cells, the 96-metric store, the subtract of n on read, the
       per-event minimum, survivor collection
   * - ``fvit_traceback``
     - walks the survivors back and finds the start position
   * - ``fvit_lane_ctrl``
     - sequences load, recurrence, traceback and result
   * - ``fvit_result_tx``
     - launches DONE and RESULT words

Memories
--------

The SRAMs are the fakeram macros of the open ASAP7 flow platform, which are
abstract memory models with LEF and Liberty views. Each has a single
read-write port, read data one cycle after the clock edge, and no write mask.
Their Liberty is typical only, so every SRAM timing figure is an estimate. All signal pins lie on one edge, on M4 (the 42 um edge of the 256x64 and
256x32 macros and the 46.8 um edge of the 64x256). Each macro sits behind a
wrapper in ``rtl/``.

Read data is defined only in the cycle after a read, which is a clock edge
with ``ce_in`` high and ``we_in`` low. After a write or an idle edge it is
undefined, and no unit may use it. The Liberty gives ``rd_out`` an arc from
every rising edge of ``clk`` whatever ``ce_in`` and ``we_in`` are, and the
platform's behavioural model drives an unknown word after an idle edge and
the old word of the address after a write. Our models in ``macros/`` put a
random word on the read data at the first edge that is not a read and keep it
until the next read, so a unit that relies on held read data fails in
simulation.

.. list-table::
   :header-rows: 1
   :widths: 20 18 12 50

   * - SRAM
     - Macro
     - Size (um)
     - Contents and address
   * - pore model 0 to 3
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - SRAM j = k[11:10], address k[9:2], entry k[1:0] in bits
       16 k[1:0] + 15 to 16 k[1:0]
   * - window parameters
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - address {slot, group[4:0]}, position g N + j in bits 16 j + 15 to 16 j,
       96/N words a slot (12 entries fill 192 bits at N = 12)
   * - survivors 0 to 2
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - address m, position 32 k + i of SRAM k in bits 2 i + 1 to 2 i
   * - events
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - address {slot, word[6:0]}, events 2w in bits 15:0 and 2w+1 in bits 31:16

Because every macro has one port, each use is scheduled.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - SRAM
     - Written by
     - Read by
     - Rule
   * - pore model
     - MODEL words
     - window loader
     - written only in the drained state, when no loader runs
   * - window parameters
     - window loader
     - emission, every recurrence cycle
     - written only while no recurrence runs (the previous window's
       traceback, or idle)
   * - survivors
     - ACS array, once per event from a 64-bit collecting register
     - traceback
     - recurrence and traceback never overlap
   * - events
     - EVENT words
     - emission, one word per two events
     - word w of slot s is read only when the slot's written count is above w

The written count rule holds at every N. At N = 12 with ``ev_*`` beats 40
cycles apart, a window loaded at the header would otherwise overtake the
broadcast at word 15.

The loader reads one pore-model word for each 6-mer. In the worst case every
6-mer falls in the same SRAM and it needs 96 cycles plus latency, which fits
inside the 256 cycles of the previous traceback. Traceback reads all three
survivor SRAMs at address m in every cycle, because the address does not
depend on the data, and selects the current position's 2 bits.

Cycle budget
------------

The Ferrierite-VIT block specification, Function, allows 3,400 cycles per
alignment at N = 8, traceback included. For any N the limit is that
alignment_cycles - 24,576 / N is at most 328 (24,576 being 256 events times 96
positions), which gives the same 3,400 at N = 8 and 2,376 at N = 12.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Phase
     - N = 8, planned
     - N = 12, measured
   * - Recurrence, 256 events of 96/N cycles
     - 3,072
     - 2,048
   * - Traceback, 256 reads
     - 256
     - 256
   * - Pipeline fill, final minimum and result
     - about 16 (estimate)
     - 24
   * - One lane in steady state
     - about 3,344 (estimate)
     - 2,328
   * - Workload run, eight lanes
     -
     - 2,364

The window load is hidden under the previous traceback. The 328 cycles left
after the recurrence are less than one stall per event (256 cycles) plus the
traceback, so the recurrence must never stall in steady state.

At N = 12 a simulation of one lane alone returns its results 2,328 cycles
apart, and the fill is what remains after the recurrence and the traceback.
The workload run of the testbench on the frozen RTL prints
``FIGURE alignment_cycles 2364``, 316 cycles beyond the recurrence against the
328 allowed (``runs/size.rst``). Because it counts from the first window
accepted, it also holds the ramp-up before every lane is busy.

The recurrence loop (read the stored metric, subtract n, three adds, compare,
add the emission, write back) must close within 96/N cycles, so the ACS
latency L must be at most 96/N - 1 (7 at N = 12).

Load bus and result bus
=======================

Each lane has a 40-bit load bus (``ld_valid``, ``ld_data``) with a credit
return (``ld_credit``) and a 64-bit result bus (``rs_valid``, ``rs_data``).
Both run flop to flop in one cycle with no pipeline station, because the
dispatcher's credit count assumes it. Every ``ld_*`` input is registered at
the lane edge before any logic, and every ``rs_*`` output and ``ld_credit``
comes straight from a lane flop. The load bus carries at most one word a cycle
and has no backpressure.

Load words
----------

The opcode is ``ld_data[39:36]``.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Opcode
     - Word
     - Fields
   * - 1
     - EVENT
     - [32] event slot, [31:0] two events (even event in [15:0], odd in
       [31:16]). Written at event word {slot, count}, then the slot's count
       increments.
   * - 2
     - SLOT_OPEN
     - [32] event slot. The slot's count becomes 0.
   * - 3
     - SLOT_CLOSE
     - [32] event slot. The slot's count becomes 128 (broken chunk).
   * - 4
     - WIN_HEAD
     - [35] raw buffer, [34] event slot, [33:32] collector entry, [31:24]
       window index, [23:16] skip cost, [15:8] step cost, [7:0] stay cost
   * - 5
     - WIN_BASES
     - [35] raw buffer, [34:32] word w (0 to 6), [31:0] bases 16w to 16w+15
       with base 16w+i in [2i+1:2i]. Word 6 holds bases 96 to 100 in [9:0]
       and zeros above.
   * - 6
     - MODEL
     - [27:16] 6-mer address k, [15:0] pore-model entry

Bits not named are zero. Other opcodes are never sent.

Result words
------------

The kind is ``rs_data[63:62]``.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Kind
     - Word
     - Fields
   * - 01
     - DONE
     - [34] event slot, [33:32] collector entry. The window's recurrence has
       finished.
   * - 10
     - RESULT
     - [33:32] collector entry, [31:24] window index, [23:17] start position,
       [16:0] score

``ld_credit`` pulses for one cycle together with the RESULT word. A lane
handles its windows in arrival order, so its DONE words, results and credits
return in that order.

Clocks, resets and test
=======================

``clk_axi`` comes from a clock gate in ``fvit_clock_div`` that a phase flop
opens on every other cycle of ``clk``. Its rising edges are rising edges of
``clk`` (period 1666 ps, high for 416 ps), so no clock is asynchronous.
``axi_clk`` is ``clk_axi`` forwarded through a buffer, and the AXI ports are
timed against it at the boundary. The configuration registers live on ``clk``
and are written from the AXI side, and the AXI side reads ``clk`` values
directly, because every ``clk_axi`` edge is a ``clk`` edge.

Every flop but the synchronizers has a synchronous reset or none, since no
ASAP7 scan flop has an asynchronous one. Three resets are derived. Each
asserts asynchronously and is released through a two-flop synchronizer on a
running clock.

.. list-table::
   :header-rows: 1
   :widths: 14 22 34 30

   * - Reset
     - Asserted while
     - Clears
     - Clock
   * - power-on
     - ``rst_n`` and ``axi_rst_n`` are both low
     - divider phase, CTRL, COSTS, THRESHOLD, MODEL_ADDR, model load and
       load bus valid flops
     - ``clk`` (``clk_axi`` is stopped)
   * - main
     - ``rst_n`` is low
     - lanes (not their pore-model writes), broadcast, dispatcher, collector,
       counters, ERRORS
     - ``clk``
   * - AXI
     - ``axi_rst_n`` is low
     - AXI interface state only
     - ``clk_axi``

The configuration registers are on ``clk``, which runs during the power-on
reset, so the synchronous clear takes effect even though ``clk_axi`` is
stopped. When either reset input rises, the power-on reset ends and
``clk_axi`` starts. The AXI synchronizer still holds its domain in reset for
two ``clk_axi`` edges, so the AXI flops see reset on a running clock in either
release order. Configuration survives a main or AXI reset alone. The lanes get
their ``rst_n`` from a top flop driven by the main reset, one cycle later than
the top, and the top sends no event or window word until that flop has
released. A MODEL word that has left the register port reaches the lanes
whatever the main reset does, and a lane in reset still writes it, so a model
write answered OKAY is never lost.

``test_mode`` forces every derived reset inactive and holds the divider gate
open. Every flop but the synchronizers is a scan flop. Scan shift runs at
200 MHz with ``scan_en`` and ``test_mode`` high. Each lane has two chains of
its own, stitched by location, and the top joins them into 16 chains, chain
2k+j running through a top segment and then lane k chain j.

Floorplan
=========

Lane outline
------------

The lane outline follows from the frozen lane netlist at 62% starting
utilization, counting synthesized cells and macros over the core, in the
ratio 2:3. The floorplan script takes the core width in whole sites
(0.054 um) from the square root of area / 0.62 / 1.5, the core height in whole
rows (0.27 um) from 1.5 times that width, and adds a 1.08 um margin on every
side.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Item
     - Count
     - Area (um2)
   * - ``fakeram_256x64``, 16.72 x 42.0
     - 7
     - 4,915.7
   * - ``fakeram7_64x256``, 33.25 x 46.8
     - 1
     - 1,556.1
   * - ``fakeram7_256x32``, 8.36 x 42.0
     - 1
     - 351.1
   * - Macros
     - 9
     - 6,822.9
   * - Standard cells
     - 32,930
     - 5,075.2
   * - Total
     -
     - 11,898.1
   * - Core, 2,094 sites by 628 rows (113.076 x 169.56 um)
     -
     - 19,173.2 (62.1%)
   * - Die, 115.236 x 171.72 um
     -
     - 19,788.3

For example, the square root of 11,898.1 / 0.62 / 1.5 is 113.1 um, which is
2,094 whole sites (113.076 um). Then 1.5 x 113.076 = 169.61 um is 628 whole
rows (169.56 um). Synthesis reports 11,752.3 um2 for the same netlist because
its Liberty gives the macros 6,677.2 um2, while the outline counts their LEF
outlines.

Every macro has its pins on one 42 to 47 um edge, so a macro column is one
macro wide with its pins facing logic or an escape channel. Four 42 um macros
and the 1.08 um gaps between them (171.24 um) do not fit the 169.56 um core, so
the lane has three columns and none of four:

* pore-model SRAMs 0 to 2 against the far side edge, pins facing a 10 um
  escape channel (128.16 um tall),
* beside the channel the window-parameter SRAM at the edge away from the
  spine, then pore-model SRAM 3 and the event SRAM, pins facing the logic
  (132.96 um tall),
* survivor SRAMs 0 to 2 against the opposite side edge, pins facing the logic
  (128.16 um tall).

The emission units sit at the window-parameter SRAM's pins and the ACS array
between them and the survivors. The load, traceback and result logic sit in
the band of about 37 um along the spine edge, which is the lane's pin edge.
Signals cross the macros on M5 and M6.

Die
---

The die is a 2:1 rectangle, 2a by a, less its northeast quarter, which holds
the host DMA and PCIe controller. Each of the three remaining quarters holds
three slots in a row, nine in all. The top logic takes the slot at the
inner corner of the L (bottom row, third from the west). The other five
bottom slots hold lanes at R0 with their pins on the north edge. The three
northwest lanes are mirrored about X (MX) with their pins on the south edge.
Lanes are never rotated.

::

    y=a   +---------+---------+---------+
          | lane MX | lane MX | lane MX |      notch (host DMA, PCIe)
    y=a/2 +=========+=========+=========+=========x=========+=========+   x clock pin
          | lane R0 | lane R0 |   top   | lane R0 | lane R0 | lane R0 |
    y=0   +---------+---------+---------+---------+---------+---------+
          x=0                           x=a                          x=2a

A spine runs east and west along y = a/2. It is 40 um wide between the two
rows in the west half and 20 um wide along the notch edge in the east half. It
carries the top's buses, repeaters and the clock trunk, and the top's launch
and capture flops may stand in it, so it is top logic and not a plain channel.
The lane height, the west spine and a 10 um margin at the north and south die
edges then fix a, which is rounded up to whole rows of 0.27 um::

    a = 10 + 171.72 + 40 + 171.72 + 10 = 403.44, rounded up to 403.65 um

The rounding widens the west spine to 40.21 um. The east spine, from the top of
the bottom lanes to the notch edge at a/2 = 201.825 um, is 20.1 um. The die's
bounding box is 807.3 by 403.65 um and the L covers 244,400 um2. In each
quarter three lanes with two 10 um channels take 365.7 of the 403.65 um. The
outer lanes stand 10 um from the west and east die edges, which leaves 27.9 um
at x = a, beside the notch edge in the northwest quarter and beside the top
slot in the bottom row. Plain channels between lanes are 10 um, under the
12 um limit of the Ferrierite-VIT block specification, Clocks, modes and
floorplan. The top slot is the 181.1 um between lanes 1 and 2, across the inner
corner. Its logic stays near the spine and the corner, and decoupling cells
fill the rest.

The spines carry horizontal buses on M4 and M6. M4 carries no power straps
there, and M6 only the top grid's pair every 10.8 um (``Power``), which takes
about 7% of its tracks. Taking three quarters of the remaining tracks as
usable:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Spine
     - Nets (estimate)
     - M4 tracks (48 nm)
     - M6 tracks (64 nm)
     - Usable
   * - east, 20 um
     - about 330
     - 416
     - 290
     - about 530
   * - west, 40 um
     - about 500
     - 833
     - 581
     - about 1,060

The notch-edge ports (about 220 nets) come down the notch edge to the spine
through the margin beside the northwest lanes, so they stay off the east
spine.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Edge
   * - ``ev_*``
     - west edge, at the spine
   * - ``win_*``
     - south edge, under the top slot
   * - ``res_*``, ``s_axi_*``, ``axi_clk``
     - vertical notch edge, just above the inner corner
   * - ``clk``
     - inner corner of the notch
   * - lane ``clk``
     - middle of the lane's spine edge
   * - lane ``ld_*``, ``rs_*``, scan
     - lane's spine edge

Lanes route on M1 to M6 and the top on M1 to M7. The top crosses lanes only
vertically, so horizontal buses use the spine. M8 and M9 carry power.

Clock tree
==========

The clock enters at the inner corner, which is the middle of the spine. The
trunk is one root buffer there and a chain of four equal buffers (BUFx16f,
72 um apart) to each lane clock pin along the spine, over up to 360 um. Chains
to the near lanes overshoot and come back, so every chain has the same steps.
The ECO stage then evens out the lane pins on extracted wires by padding the
early ones. The lane's own tree adds the same insertion in every copy, because
every lane is the same hardened layout. SRAM clock pins hang on the lane's
register tree. The top's ``clk`` flops have a branch of their own that follows
the lanes' register arrival, which keeps the whole clock within the 120 ps skew
limit.

Insertion delay is measured at the slow corner with the 5% late derate. The
measured column is the project's clock tree check on top-18, with sign-off's
parasitics of both levels (``runs/top-grid.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - Planned, nominal (ps)
     - Planned, derated (ps)
     - Measured (ps)
   * - Trunk, corner to lane clock pin
     - 270
     - 283.5
     - 244.6 to 257.8
   * - Lane tree, pin to flop or SRAM clock pin
     - 320
     - 336
     - 239 to 277
   * - Latest ``clk`` pin, at most 650
     - 590
     - 619.5
     - 535.2
   * - Latest ``clk_axi`` pin, at most 450
     - 400
     - 420
     - 420.7
   * - Skew within a lane, at most 60
     -
     -
     - 39.9
   * - Skew across the die, at most 120
     -
     -
     - 51.6

Both the trunk and the lane tree came in under their shares. The trunk's
nets are held against timing repair, which had once split the trunk to lane 0
with small buffers and added 100 ps (``runs/top-grid.rst``). The BUFx16f chains brought the latest lane pin
46 ps earlier than BUFx12f chains had. The trunk is judged on the routed
database only, because the clock tree stage's estimates ranked the two the
wrong way round.

``clk_axi`` is rooted at the divider gate near the corner. Its flops talk to
the ``clk`` configuration and status flops, so every path between the two
clocks sees the difference in insertion as skew. We therefore build the
``clk_axi`` tree near its limit rather than as short as possible. In top-18
the top's ``clk`` registers sit at 497 to 523 ps and the ``clk_axi`` registers
at 418 to 421 ps, so the offset is about 95 ps. The remaining hold margin on
the paths from ``clk_axi`` to ``clk`` (about 70 nets of write data and decode,
estimate) is fixed with hold buffers.

Link budget
===========

The top logic sits at the centroid of the lanes, so the longest top-to-lane
link is about 340 um (estimate). Every link is one 833 ps cycle from a top
flop to a lane flop or back. On-chip variation is 5% of the launch and capture
clock paths that the two flops do not share, which is almost all of each
(about 580 ps), plus 5% of the data path.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ps
   * - Period
     - 833
   * - Setup uncertainty
     - 25
   * - Skew between the top flop and the lane flop, at most
     - 60
   * - OCV on unshared clock paths, 5% of 2 x 580
     - 58
   * - OCV on the data path, 5% of 630
     - 31.5
   * - Left for the data path
     - 658.5
   * - Lane side (pin to flop with setup, or clock to pin)
     - 150
   * - Top side (flop, wire and repeaters)
     - 480
   * - Margin
     - 28.5

The per-lane port budget is therefore 150 ps on the lane side, measured from
the lane's mean register clock arrival. The short links next to the top slot
fight hold at the fast corner in every orientation. There the capture flop may
see up to 60 ps of skew, 8 ps of hold uncertainty and about 35 ps of early
derate on unshared clock paths of about 350 ps each (estimate), so a short
link needs roughly 100 ps of data delay at FF. The lane inputs register at the
edge, so that delay is added on the top side, and the budget's minimum delays
are real numbers. Hold buffers must stay under 7% of cell area.

The first pass closed both levels with room. The slack rows are the worst of
sign-off's ``slack`` group over both modes and all three corners on lane-2
(``runs/lane-2.rst``) and top-18 (``runs/top-grid.rst``). The shares come
from the project's cell mix check on the same layouts, and the top's column
count the top's own cells without the lanes.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - Lane
     - Top
   * - Setup slack (ps)
     - 0 or more
     - 12.6
     - 44.5
   * - Hold slack (ps)
     - 0 or more
     - 3.7
     - 10.0
   * - Hold buffers, share of cell area
     - under 7%
     - 3.55%
     - 4.77%
   * - SLVT cells, share of cells
     - at most 35%
     - 4.4%
     - 16.6%

The top's own ports use the budgets of the Ferrierite-VIT block
specification, Interfaces, which the interface specification repeats per
port.

Port hold at SS
---------------

Hold is repaired at FF in both modes, but on the top's input ports SS is the
binding corner. A port's minimum input delay counts from the mean clock
arrival over the registers, and the capture flop is clocked later than that
mean by an amount that grows at the slower corner. Flat timing takes the mean
over the registers of both levels, which the lanes dominate, so its reference
is about 16 ps earlier than the one the top sees alone. In release 1.0 no
stage aimed at this, and flat hold at SS on ``win_data`` into the dispatcher
came to +0.8 ps (``runs/thin-margins.rst``), a margin that any new layout
could move below zero.

From release 2.0 the timing ECO stage of each level therefore also repairs
hold on its port paths at SS, against the flat reference of both levels, and
keeps about 5 ps of margin in both modes. The repair adds delay on the port
paths only, and the release's run record names the paths it took and what
they cost in setup and area.

The same reference moves the top's output setup the other way. Flat timing
counts an output's budget from a lane register, which shares only the trunk
with the launching top flop, while the top alone counts it from a later top
register that shares most of the launch clock path and so gives
reconvergence credit. One top read ``win_ready`` about 70 ps better alone
than flat. The ECO stage therefore also times the top's maximum output
delays from a lane clock pin plus the lane's mean insertion, and repairs
setup against that before the port hold repair.

Power
=====

The lane grid has M1 and M2 rails, M5 straps and M6 straps, and its supply
pins are the M6 straps. The top grid has M1 and M2 rails, M5 straps every
5.4 um, M6 and M7 straps every 10.8 um, and M8 and M9 straps of 1.6 um every
6 um for each net over the whole die. M5 and M7 both run vertically, so the
M6 straps are what joins the top's own rails to the upper grid. Over the
lanes the top lands its M7 straps on the lanes' M6 pins. The top's supply
pins are its M9 straps.

Static IR drop, at most 3% per rail, is shared out because the drops of the
two levels add: 1% inside a lane and 2% at the top. Sign-off judges the drop
at the typical corner (0.7 V) with the power of the bench's workload, so the
shares are 7 mV and 14 mV.

SRAMs count 3 mW each and 1.5 mW for the event SRAM, which gives 25.5 mW of
SRAM power per lane. The workload measured 85.1 mW for a whole lane (lane-2),
SRAMs included, so a lane draws about 122 mA over its 19,788 um2, a current
density J of about 6.1 uA/um2. The plan had assumed half that.

Feed points
-----------

The top is fed at bumps above the block, not from every strap, which would
show almost no drop. Each bump is a 16 um pad, which feeds every M9 strap of
its net beneath it. ``make bumps`` writes these feed points from the routed
grid into the top's sign-off configuration, and the chip must place its bumps
at the same places, or more densely.

For a mesh fed at points on a square grid of pitch P, with each feed about
2 um across, the largest drop at the centre between four feeds is

    drop = g J R P^2

where R is the mesh's sheet resistance per direction and g grows slowly with
P (0.49 at 50 um, from a numerical solution of the sheet). Each net has
1.6 um of every 6 um of M8 and of M9, at 0.4 ohm per square, so R is about
1.5 ohm per square. A 16 um pad lowers g further, since the feed is wider.
At 40 um this gives 7.2 mV and at 50 um 11.2 mV, against the 14 mV share.

That estimate holds for a current spread over the area. Sign-off draws a
hardened block's current at the middle of each of its supply pins instead,
and a lane's pins are its horizontal M6 straps, so each lane's 122 mA enters
the top's grid along the lane's vertical centre line. The drop then grows
with the distance from that line to the nearest bump column of each net. On
square grids, with VDD bumps every 40 um and VSS bumps on the same grid moved
by 20 um in both directions, the six centre lines fell anywhere between the
columns: lane 4's lay 19.7 um from both VSS columns beside it, and lane 7's
18.1 um from the VDD columns.

The bumps therefore stand in columns, one on each lane's centre line, and
further columns split each span between two centre lines, and out towards
the die's edges, evenly and at most a third of the lane pitch (41.7 um)
apart. That gives 20 columns, 34.2 to 41.7 um apart. Along each column VDD
and VSS pads alternate every 20 um, so each net has a pad every 40 um along
every column, and from one column to the next the pattern moves by 20 um.
Each net's feed points thus stand no more than 50 um apart.

.. list-table::
   :header-rows: 1

   * - Bump pattern
     - Square grids, 50 um
     - Square grids, 40 um
     - Columns on the lanes' centre lines
   * - VDD worst drop (mV)
     - 14.2 (2.03%)
     - 12.3 (1.75%)
     - 9.2 (1.32%)
   * - VSS worst drop (mV)
     - not measured
     - 14.5 (2.07%)
     - 11.4 (1.63%)
   * - Sign-off run
     - partial, top-13
     - partial, top-18
     - whole, top-18

The grid is the same in all three runs. The worst node is still the middle of
a lane, now between 10.8 and 11.4 mV on VSS and 8.3 and 9.2 mV on VDD for
every lane, so what remains is the path from a lane's pins up to the bumps
above it rather than the distance to a bump. Both rails stay within 3% for
the two levels together (``runs/top-grid.rst``).


Size
====

We counted cells at the first synthesis and set N within its range to come
nearest the 280,000 cells of the Ferrierite-VIT block specification. In trial
synthesis N = 8 fell 25% short and N = 12 came within 3%, so ``ACS_CELLS`` is
12 (``runs/size.rst``). The counts below are from the flow's synthesis of the
frozen RTL with every register kept. A lane's count includes its nine SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Planned at N = 8 (estimate)
     - Frozen RTL at N = 12
   * - Cells a lane
     - about 32,000
     - 32,939
   * - Registers a lane
     -
     - 9,230
   * - Cells at the top
     - about 25,000
     - 9,295
   * - Registers at the top
     -
     - 2,212
   * - Cells in all
     - about 281,000
     - 272,807

The top stays far below its estimate. It holds only the register port, the
chunk broadcast, the dispatcher, the four-entry collector and the lane links,
and we neither pad it nor move lane function into it. ``runs/size.rst`` gives
8,266 top cells (271,778 in all) from the synthesis before the load word stage
of the lane links was added. That stage adds 328 registers.

RTL freeze
==========

The RTL (``rtl/`` and ``macros/``) is frozen at commit 32b65c3, "Stage each
lane's load word beside the top before its launch flop". The lane outline and
the layouts lane-2 and top-18 are built from it. A later RTL change needs a
reason from a report, a review or a failing test, and the reason is recorded
under ``runs/`` with the change.

Verification
============

This specification and the Tcl reference model under ``model/`` come before
the RTL. The model writes test inputs and expected results into
``tests/cases/``. The self-checking testbench in ``tb/`` is written from this
specification by an engineer other than the RTL's author. Its workload run
prints ``FIGURE alignment_cycles``, the cycles per alignment per lane counted
from the first window accepted to the last result, times eight lanes, over the
number of alignments, and ``FIGURE acs_cells``, N as read from the CONFIG
register. The design review lists which run covers each finding.

Release 1.1: MATCHES as an ECO
==============================

Host firmware tracks the panel's ejection rate, and reading the match bit of
every result word costs it too much. Release 1.1 therefore adds one read-only
register, MATCHES at 0x038, which counts the results sent on ``res_*`` with
the match bit set. It counts at the same handshake as CHUNKS, so an empty or
error result never counts and a result withdrawn by the main reset is not
counted. The interface specification gives its rules and the one rule for a
counter read against a counted event.

The change is confined to the top: ``fvit_axi_regs`` gets the count and a
registered match pulse (33 scan flops), the collector reports
``result_matched`` beside ``result_sent``, and ``fvit_top`` joins them. Top
ports, pins and outline and the lanes do not change, so the lanes' layouts
and views of release 1.0 serve as they are and the top's abstract stays the
same.

It is made as an ECO. The released RTL and scripts stay as they are, so
``make`` still rebuilds release 1.0. The RTL and bench change is a patch
under ``eco/matches/`` that make applies to a copy, one scripted stage adds
the new logic to the released top's routed database without moving a
released cell, and the ECO has its own sign-off configurations.

.. list-table::
   :header-rows: 1

   * - ECO target
     - Value
   * - Released cells moved (``cells_moved``)
     - 0
   * - Cells added (``cells_added``)
     - at most twice what the patch adds in synthesis: 9,469 against 9,303
       cells, so 166, and the bound is 332
   * - Frozen
     - ports, pins, pin order, outline, placement (but the removed cells of
       the replaced cones) and clock tree (but the added flops and two added
       leaf buffers, since 33 new sinks on one leaf exceed the fanout limit
       of 32)
   * - Limits of the top
     - as for release 1.0, whole and under the release bars
   * - Own checks
     - flat timing with the released lanes, insertion and skew, cell mix,
       combined IR drop, scan shift through the lengthened chain and the
       four-state run, each on the ECO's own DEF, netlist and RTL copy, with
       a fault that cuts the new chain segment

The lane's sign-off cannot be reused, because its design reads every RTL file
and the shared bench, which the patch changes. The lane therefore has an ECO
configuration of its own on the patched copy, with the released GDS and
views, and it runs whole before the ECO top, whose lane macro reads that run.

Release 2.0: new base layers with spare cells
=============================================

The SoC's next tape-out takes a new set of base layers for this block, and
after it a fix must be possible in metal alone. Releases 1.0 and 1.1 have no
spare cells, so a metal-only change would have nothing to connect. Release
2.0 is therefore a new layout of both levels with the function of release
1.1 and spare cells designed in. The RTL is release 1.1's patched copy, and
the ports, pins, registers, outlines, floorplan, clock plan and every target
stay as they are. The lane's LEF abstract keeps release 1.0's pins, pin order
and outline. The lane floorplan places each pin from a table of release
1.0's places, generated from that abstract, because the pin placer's own
choice follows the netlist and moved nearly every pin once the lane's logic
changed. The release notes say how each earlier release is rebuilt from
its own commit.

Spare groups
------------

A spare group holds what a fix in a register map or a control path usually
needs: a flop or two, gates to form an enable or a decode, an inverter to
correct a sense, and a buffer to carry a signal further. Every group at both
levels has the same 15 cells:

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Cell in the name
     - Master
     - Inputs
   * - ``flop0``, ``flop1``
     - ``SDFHx1_ASAP7_75t_R``, the design's own scan flop
     - D tied low, scan and clock as below
   * - ``nand2_rvt``, ``nand2_lvt``
     - ``NAND2x1_ASAP7_75t_R``, ``NAND2x1_ASAP7_75t_L``
     - tied high
   * - ``nor2_rvt``, ``nor2_lvt``
     - ``NOR2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_L``
     - tied low
   * - ``inv0``, ``inv1``
     - ``INVx2_ASAP7_75t_R``
     - tied low
   * - ``aoi22``
     - ``AOI22x1_ASAP7_75t_R``
     - tied low
   * - ``oai22``
     - ``OAI22x1_ASAP7_75t_R``
     - tied high
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_R``
     - tied low
   * - ``buf2``, ``buf4``
     - ``BUFx2_ASAP7_75t_R``, ``BUFx4_ASAP7_75t_R``
     - tied low
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
     - drive the group's tie nets

Every cell is at the regular threshold except one NAND2 and one NOR2, which
are low threshold so that a fix on a path with little slack has a faster
gate. No cell is of a size that the flow marks don't-use, and none is SLVT.
Groups are numbered from 00 at each level, and every spare instance is named
``spare_<group>_<cell>`` (``spare_07_nand2_lvt``, for example), so that
scripts and the frozen check find spares by name. A group is two abutting
rows of cells, 3.8 um wide, and its position is the centre of the bounding
box of its 15 cells. Its cells take 1.925 um2 in the Liberty.

Each group's ``tielo`` drives ``spare_<group>_tie_low``, which goes to both
flops' D pins and to every input of the NOR2s, the inverters, the AOI22, the
XOR2 and the buffers. Its ``tiehi`` drives ``spare_<group>_tie_high``, which
goes to every input of the NAND2s and the OAI22. So no spare input floats and
no spare output toggles. Gate outputs stay unconnected, with no net. The two
tie nets carry 16 and 8 loads, well under the fanout limit of 32. Gates, tie
cells and tie nets are marked don't-touch so that repair never resizes or
borrows them.

The spare flops are ordinary members of the scan and clock structure. Each
has SE on ``scan_en`` and CLK on the ungated ``clk`` branch nearest it: the
net of port ``clk`` before the clock tree, then a leaf of the ``clk`` tree
that is behind no clock gate, and at the top not behind the divider's gate.
Scan stitching slices every scan flop by position, spares included, so each
spare flop joins the nearest chain, and its QN drives the next element's SI.
The chains stay within one flop of each other. D is tied low, so in the
functional mode a spare flop holds 0 and its QN reaches only a scan input
that ``scan_en`` low ignores. A fix that takes a spare flop finds it already
clocked and scanned, and only D and the functional load on QN are rewired.
The clock tree builder refuses a flop marked don't-touch, so the flops are
marked only once the tree is built.

Every spare cell is placed FIRM in the floorplan stage, before global
placement, at the legal place nearest its group's point, and never moves
afterwards. Placement flows around the groups.

Reach
-----

A register (any flop of the level other than a spare, the synchronizers
included; lane SRAMs are not registers) is reached when the straight line
from the centre of its cell to the centre of the nearest group is at most
20 um. Every register of both levels must be reached.

The limit comes from delay. A spare gate at SS costs 70 to 100 ps wherever it
stands, so a metal-only fix can only enter a path with at least that much
slack. The wire out to the group and back adds about 15 ps at 20 um and
about 45 ps at 60 um. With the gate, 60 um would exceed the slack of most of
the top's control paths.

Grid and counts
---------------

A group at 20 um reach covers a disc of about 1,260 um2, but discs must
overlap to cover an area. The floorplan script places the points on
staggered grids, whose alternate rows are shifted by half a step. With rows
dy apart and points dx apart within a row, the point of the area farthest
from every group is the centre of the circle through its three nearest
groups, at a distance of::

    r = (dx^2 / 4 + dy^2) / (2 dy)   for dx up to 2 dy
    r = (dx^2 / 4 + dy^2) / dx       for dx from 2 dy up

At best (dx = 1.73 r and dy = 1.5 r) each group serves about 2.6 r^2, or
1,040 um2 at 20 um. The grids below keep r at 17.6 um or less, so that a
group placed a little off its point, and a register moved by legalization or
repair, stay within 20 um.

The lane's logic is the core less its macros and the escape channel, about
19,170 - 6,820 - 1,280 = 11,070 um2, so even an open plane would need at
least 11 groups. The lane is not open, though. Its logic lies in a band of
about 37 um along the spine edge and in strips of 36 to 61 um beside the
macro columns, where much of each disc falls on a macro. The band holds the
controller and the load, traceback and result logic, where most control
fixes will land, so it gets the denser grid.

.. list-table::
   :header-rows: 1

   * - Region
     - Rows
     - dy (um)
     - dx (um)
     - r (um)
     - Groups
   * - Lane, band along the spine edge
     - 3, from 5 um below the edge
     - 14
     - 30
     - 14.0
     - 12
   * - Lane, beside the macro columns
     - 6
     - 22
     - 34
     - 17.6
     - 11
   * - Top, spine and slot at the inner corner
     - 4
     - 20
     - 30
     - 15.6
     - 16
   * - Top, strip between the northwest lanes and the notch edge
     - a column of 2
     - 20
     -
     -
     - 2
   * - Top, lane links outside the top slot
     -
     -
     -
     -
     - 7

In the lane, a point that falls on a macro or the escape channel moves 3 um
past the nearer side of it if that is less than half a step away, and is
dropped otherwise, and two points less than 8 um apart become one. Of the 21
points of the six lower rows, 11 remain, so the lane has 23 groups.

At the top, the register block, dispatcher, collector and chunk broadcast sit
in the spine and the slot near the inner corner. A staggered grid covers the
120 um west of the corner, from 20 um above the spine's middle to 40 um below
it, and a column of two more groups stands in the 28 um strip east of the
northwest lanes, beside the notch-edge ports. The top end of each lane link
gets one group, 4 um into the spine from the middle of the lane's link pins
(``ld_*``, ``rs_*``, ``rst_n``). Of the eight lanes, only ``u_lane7`` has its
link pins above the slot, inside the corner grid, so seven lanes get a group
of their own and the top has 25.

The grids alone leave a few corners beside the macros and along the spines
beyond 17 um. For example, the lane's logic above pore-model SRAM 3 and
beside the event SRAM is about 23 um from the nearest point. Placement
therefore moves any register that global placement left more than 17 um from
every group along the line towards the nearest one, to 17 um, and
legalization then shifts it by a site or two at most. The clock tree stage's
timing repair moves cells too, registers among them, so after it every
register beyond 19 um is pulled back to 19 um the same way. The project's spare
check (``make check-spares``) measures the reach of every register at both
levels on the routed database, and checks each group's contents and tie-offs,
that every spare flop is clocked and on a chain, and that no spare output is
connected.

Size and shares
---------------

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Spare area (um2)
   * - ``fvit_lane``, each
     - 23
     - 345
     - 44.3
   * - ``fvit_top``
     - 25
     - 375
     - 48.1
   * - Block, eight lanes and the top
     - 209
     - 3,135
     - 402.2

A lane's spares are 0.69% of its 6,440 um2 of placed standard cells, and the
top's 2.1% of its 2,297 um2 (release 2.0's release run), since the top's own logic is small while the
reach sets the number of its groups.
They serve no function of the specification, so they are reported apart from
its cell estimate (``runs/size.rst``). Everywhere else they count as
ordinary cells: in the hold-buffer share and the SLVT share, in utilization
as placed area, and in power, where the spare flops are clock sinks. The
lane's outline still follows from its synthesized netlist at 62%, since the
spares are added after the outline is fixed.

Sign-off of each level must hold with the spares in. Equivalence and the RTL
match see the spare flops as registers that no functional output reads, and
the structure check sees constant inputs and unread outputs on the spare
gates. Any allowance that this needs is listed in the level's sign-off
configuration by the spare names, with its reason, and none may be a blanket.
On the first layouts with spares, sign-off's ``size``, ``structure``,
``equiv``, ``rtl`` and ``crossings`` checks passed at both levels with no
allowance at all: the spare flops pair with no register and reach no output,
the spare gates' outputs have no net, and their inputs are tied to cells
rather than to constant nets. So the configurations list none.

A change that must keep the base layers is made as a metal-only ECO on the
routed database, judged with a ``[frozen]`` table that keeps them. The
integration notes, Metal-only changes, say how it uses the spares.

STATUS.result_waiting
=====================

With STATUS.drained low the host driver cannot tell whether the block is
still aligning or whether results wait on ``res_*`` because the DMA has
stopped taking them. STATUS[2], result waiting, reads 1 while the collector
offers a result (``res_valid`` high). One register samples ``res_valid`` on
``clk`` and the field is read like drained: a read whose address is taken at
``clk_axi`` edge E returns ``res_valid`` as it was just before ``clk`` edge
E-1. The register has no reset, like the one behind drained. The main reset
clears ``res_valid`` at its first ``clk`` edge, so a read still returns 1
when E-1 is that edge and 0 once E-1 is at or after the second. The
interface specification gives the read timing with an example.

STATUS[2] was first made as a metal-only ECO with release 2.0's spare cells
on release 2.0's routed top (release 2.1, not cut). That fix, its targets and
its results are in runs/eco-status.rst, and its stage, patches
and sign-off configurations (``eco/status/``, ``eco/status.mk``,
``eco/status-checks.mk``, ``signoff/fvit_lane_status.toml`` and
``signoff/fvit_top_status.toml``) run at commit 6372147 only. STATUS[2] now
stands in the RTL and is laid out with both levels.
