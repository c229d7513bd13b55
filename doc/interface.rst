======================================
Ferrierite-VIT interface specification
======================================

From outside, Ferrierite-VIT is a filter with three streams and a register
port. Chunks of 256 events come in on ``ev_*`` and candidate windows on
``win_*``, both on ``clk``. One result per chunk leaves on ``res_*``. The host
programs the block over AXI4-Lite on ``clk_axi``, the 600 MHz clock divided
from ``clk`` and forwarded on ``axi_clk``. This page gives what can be seen at
the ports and registers. How the block works inside is in the Ferrierite-VIT
specification.

Every stream uses valid and ready. A beat is transferred at a rising edge of
``clk`` at which both are high. A sender keeps valid and its data stable until
the transfer. The only exception is the main reset, which drops ``res_valid``
whether or not the result was taken.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Bits
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - main clock, 1.2 GHz (833 ps)
   * - ``rst_n``
     - in
     - 1
     - async
     - main reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI reset, active low
   * - ``ev_valid``, ``ev_ready``
     - in, out
     - 1
     - ``clk``
     - event ingress handshake
   * - ``ev_first``
     - in
     - 1
     - ``clk``
     - marks a chunk header beat
   * - ``ev_data``
     - in
     - 64
     - ``clk``
     - event ingress beat
   * - ``win_valid``, ``win_ready``
     - in, out
     - 1
     - ``clk``
     - candidate window handshake
   * - ``win_first``
     - in
     - 1
     - ``clk``
     - marks beat 0 of a window
   * - ``win_data``
     - in
     - 128
     - ``clk``
     - window beat
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1
     - ``clk``
     - result handshake
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - result of one chunk
   * - ``axi_clk``
     - out
     - 1
     -
     - ``clk_axi`` forwarded, 600 MHz (1666 ps)
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     -
     -
     - ``axi_clk``
     - write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``,
       ``s_axi_wstrb[3:0]``
     -
     -
     - ``axi_clk``
     - write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     -
     -
     - ``axi_clk``
     - write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     -
     -
     - ``axi_clk``
     - read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``,
       ``s_axi_rresp[1:0]``
     -
     -
     - ``axi_clk``
     - read data
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static
     - low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - ``clk``
     - scan chains, shift mode only

The AXI port has no AxPROT signals. ``scan_out`` reads zero before the chains
are stitched.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers, at the
slow corner with 5% OCV. Minimum delays are zero.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Reference clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``ev_*``, west edge
     - ``clk``
     - 300
     - 300
   * - ``win_*``, south edge
     - ``clk``
     - 420
     - 420
   * - ``res_*``, notch edge
     - ``clk``
     - 340
     - 340
   * - ``s_axi_*``, notch edge
     - ``axi_clk`` (``clk_axi_out``), 1666 ps
     - 750
     - 750

The resets are asynchronous inputs. ``scan_*`` and ``test_mode`` are timed in
the shift mode at 200 MHz only.

Event ingress
=============

A chunk is exactly one header beat and 64 data beats.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Beat
     - ``ev_first``
     - ``ev_data``
   * - header
     - 1
     - [15:0] read tag, [63:16] ignored
   * - data beat i (0 to 63)
     - 0
     - event 4i+j in [16j+15:16j], j = 0 to 3

Outside a chunk, a beat is taken only when CTRL.run was set a ``clk`` cycle
earlier, an event slot and a collector entry are free, and the main reset is
not active. This holds for a data beat too, because a beat is not seen before
it is taken. A header so taken opens its chunk even if run has been cleared
since (see Where requests meet). Inside a
chunk a clear run bit holds back nothing, so the rest of a chunk whose header
was taken is still accepted. A header in mid-chunk is taken at once (see
Framing). Each data beat becomes two event words to the lanes, which go out at
most every other cycle. Once a header is taken, the block takes a data beat
every four cycles whatever the window traffic, so a chunk offered without
gaps goes in within 260 cycles of its header. The pattern of ``ev_ready`` is
otherwise free.

Framing
-------

After a main reset the receiver expects a header. A beat out of place is
handled as follows, and each case counts one framing error (ERRORS[0] and
FRAMING) however many beats are then discarded.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Beat seen
     - Outcome
   * - data beat where a header was expected
     - taken only once a header could be taken, and discarded with every beat
       up to the next header
   * - header where a data beat was expected
     - taken at once. The chunk in progress is broken, and the header is held
       inside. Its chunk opens once CTRL.run is set and an event slot and a
       collector entry are free, and ``ev_ready`` stays low until then.

A broken chunk also sets ERRORS[3]. It stays open for its windows until its
``last`` window, and its error result follows then. A chunk closed by an
``empty`` window can send its result before its last data beat. If a header
then breaks it, it gets no second result, and only the framing error,
ERRORS[0] and ERRORS[3] show the break.

Candidate windows
=================

A window is two beats.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Beat
     - ``win_first``
     - ``win_data``
   * - 0
     - 1
     - [127:0] bases 0 to 63, base i in [2i+1:2i]
   * - 1
     - 0
     - [73:0] bases 64 to 100 (base 64+i in [2i+1:2i]), [89:74] read tag,
       [121:90] reference position, [122] last, [123] empty, [127:124] ignored

Bases are coded A = 0, C = 1, G = 2, T = 3. The reference position is carried
for the host and not used by the filter. An ``empty`` window always has
``last`` set and says that the chunk has no candidate. Windows arrive in the
order of their chunks.

A run of beats 1 where beat 0 was expected is discarded up to the next
beat 0, as a stray run on ``ev_*`` is. A beat 0 where beat 1 was expected
discards the partial window and starts a new one. Either counts one window
framing error (ERRORS[1] and FRAMING).

Tag matching
------------

A complete window is matched by read tag against the open chunks that have not
yet seen their ``last`` window, oldest first.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - matches an open chunk
     - aligned for that chunk. Any older open chunk still waiting for its
       ``last`` is closed with an error result.
   * - matches nothing, with the tag of a chunk that the next row closed
     - dropped (ERRORS[2], DROPPED), closes nothing
   * - matches nothing otherwise, with no open chunk waiting for ``last``
     - held with ``win_ready`` low until the next header is taken, then
       matched again
   * - matches nothing otherwise, with chunks waiting and room in the kept
       list for all their tags
     - every open chunk still waiting for ``last`` is closed with an error
       result, and its tag is kept. The window is held as in the row before.
   * - matches nothing otherwise, with chunks waiting and no room
     - dropped (ERRORS[2], DROPPED), closes nothing
   * - held window still matches nothing after the next header
     - dropped (ERRORS[2], DROPPED)
   * - 257th or later window of one chunk
     - dropped (ERRORS[2], DROPPED), but its ``last`` still closes the chunk.
       An ``empty`` one closes the chunk and is not counted as dropped.
   * - ``empty``
     - closes the chunk, nothing aligned

The kept list holds the tags of up to four chunks closed by an unmatched
window. A tag enters it only with room, so none is ever pushed out, and a
window that matches an open chunk empties it. The main reset clears it with
the chunks. A later chunk that reuses a kept tag loses, in the same way, any
window that comes before its header is taken.

For example, with both event slots full the seed lookup may already send the
first window of chunk C while C's header waits on ``ev_*``. The window is held,
``win_ready`` stays low, and when C's header is taken the window is aligned
for C. Nothing is dropped.

A header held inside after a break counts as taken when its chunk opens. When
a collector entry is the last thing it waits for, that is the ``clk`` edge
that takes a result on ``res_*``. No window is matched against that chunk
before then, and a window held meanwhile is matched again then.

A window whose tag no chunk has (a stray) costs only the chunks still waiting
for ``last`` when it comes, however many strays come. If chunk B is waiting,
B ends with an error result, which is empty if none of B's windows had
arrived. B's later windows are dropped as they come, the stray is dropped at
the next header, and later chunks are aligned as usual. When headers run two
chunks ahead, both waiting chunks are lost in the same way. If no chunk
waits, or the kept list is full, the stray is only dropped. The windows of a
chunk whose header was lost, and those of a chunk lost in a main reset that
arrive after it, are strays of this kind.

A chunk A that has received a window and then loses its ``last`` ends with an
error result when the first window of a later chunk comes, whether that
chunk's header was taken before the window or after it. A's other windows are
aligned. A chunk that receives no window at all ends with an error result,
which is empty, in the same way unless the kept list is full. Then it is
closed by the first window of the next chunk that comes after that chunk's
header is taken, and the next chunk's windows that come before are dropped.
Two such chunks in both event slots wait until the main reset.

Results
=======

One result leaves per chunk, in chunk order.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [15:0]
     - read tag
   * - [16]
     - match, set when the best score is at most THRESHOLD and never for an
       empty or error result
   * - [17]
     - empty, set when no window of the chunk was aligned
   * - [18]
     - error, set when the chunk lost its event framing or its ``last`` window
       (for two open chunks with one tag, see Where requests meet)
   * - [23:19]
     - zero
   * - [40:24]
     - best score
   * - [47:41]
     - start position of the best window
   * - [55:48]
     - index of the best window in its chunk, 0 for the first aligned
   * - [63:56]
     - number of windows aligned for the chunk, 255 when 255 or 256

The best window is the one with the lowest score, and among equal scores the
one with the lowest index. An empty result has score 0x1FFFF and zero start,
index and count. In an error result only the tag, match, empty and error bits
are defined, because the windows aligned against incomplete events.

Registers
=========

The AXI4-Lite port takes one write (address and data, in either order) and
returns its response before it takes the next, and likewise for reads. A read
and a write can be in progress together. Addresses are byte addresses of
32-bit words, and ``awaddr[1:0]`` and ``araddr[1:0]`` are ignored. A write
with ``wstrb`` other than 4'hF ends with SLVERR and has no effect.

.. list-table::
   :header-rows: 1
   :widths: 9 13 9 14 55

   * - Offset
     - Name
     - Access
     - Cleared by
     - Fields
   * - 0x000
     - CTRL
     - RW
     - power-on
     - [0] run
   * - 0x004
     - STATUS
     - RO
     -
     - [0] drained, [1] main reset active, [2] result waiting
   * - 0x008
     - COSTS
     - RW
     - power-on
     - [7:0] stay, [15:8] step, [23:16] skip
   * - 0x00C
     - THRESHOLD
     - RW
     - power-on
     - [16:0] threshold
   * - 0x010
     - CONFIG
     - RO
     -
     - [7:0] ACS_CELLS (12), [15:8] lanes (8)
   * - 0x014
     - ERRORS
     - RW1C
     - main reset
     - [0] event framing, [1] window framing, [2] window dropped, [3] error
       result (a broken chunk or one closed for a lost ``last`` window),
       [4] model write refused
   * - 0x020
     - CHUNKS
     - RO
     - main reset
     - results sent on ``res_*``, 32 bits, wraps
   * - 0x024
     - WINDOWS
     - RO
     - main reset
     - windows aligned, 32 bits, wraps
   * - 0x028
     - FRAMING
     - RO
     - main reset
     - framing errors on ``ev_*`` and ``win_*``, 16 bits, saturates
   * - 0x02C
     - DROPPED
     - RO
     - main reset
     - windows dropped, 16 bits, saturates
   * - 0x030
     - MODEL_ADDR
     - RW
     - power-on
     - [11:0] next pore-model entry
   * - 0x034
     - MODEL_DATA
     - WO
     -
     - [15:0] pore-model entry
   * - 0x038
     - MATCHES
     - RO
     - main reset
     - results sent on ``res_*`` with the match bit set, 32 bits, wraps (new
       in release 1.1)

Unnamed bits read as zero and ignore writes. A read of an unmapped offset
returns zero with SLVERR, and a write to it ends with SLVERR and no effect. A
write to a read-only register ends with SLVERR and no effect. A read of
MODEL_DATA returns zero with OKAY.

MATCHES is new in release 1.1. It counts the results taken on ``res_*`` with
bit 16 set, so an empty or error result never counts, and it lets the host
follow the match rate without reading every result word. In release 1.0
offset 0x038 was unmapped. A read of it now ends with OKAY, and a write still
ends with SLVERR and has no effect.

STATUS.drained is set when run is clear, no chunk is open (a chunk counts as
open from the edge that takes its header), every lane credit is home and no
result waits to leave. A window held at the top for a chunk
whose header has not been taken does not clear it.

STATUS[2], result waiting, reads 0 in release 2.0 and earlier. It is set while a result is offered on ``res_*`` (``res_valid`` high), so a
host that reads drained low can tell results held back by a low
``res_ready`` from alignments still running. Like drained, it is sampled on
``clk`` by a register without reset. A read whose address is taken at
``clk_axi`` edge E returns ``res_valid`` as it was just before ``clk`` edge
E-1. The AXI reset alone does not change the bit. The main reset clears
``res_valid`` at its first ``clk`` edge, so a read still returns 1 when E-1 is
that edge, and 0 once E-1 is at or after the reset's second edge. For
example, with a result offered and ``rst_n`` falling before ``clk`` edge 101,
``res_valid`` is low from edge 101. A read whose address is taken at edge 102
returns bits [2:1] = 11, and one taken at the next ``clk_axi`` edge, 104,
returns 01.

A write to MODEL_DATA ends with OKAY when STATUS.drained is set and the main
reset is not active, both as they were just before ``clk`` edge E-1, where E
is the ``clk_axi`` edge that takes the write. It then writes the entry at
MODEL_ADDR into every lane, and MODEL_ADDR increments, from 4095 to 0,
whatever the main reset does after edge E-1. Otherwise it ends with SLVERR,
changes nothing and sets ERRORS[4], unless the main reset holds ERRORS clear.
A MODEL_DATA write with a partial strobe ends with SLVERR, changes nothing and
leaves ERRORS[4] clear in every state. Entries must be written in groups of
four in ascending order, starting at a multiple of four. A group written
otherwise leaves its four entries undefined. A main reset between the entries
of a group does not break it: the lanes keep its first entries, and the host
resumes at MODEL_ADDR. The entry format is mean[11:0] in bits 15:4 and spread
code in bits 3:0. The pore-model contents survive every reset, the power-on
reset included, and are undefined only after the supply comes up.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - AXI read and write of one register in the same ``clk_axi`` cycle
     - the read returns the value before the write
   * - ERRORS write-one-to-clear in the cycle a flag is set again
     - the flag stays set
   * - MODEL_DATA write while windows are loading or aligning
     - the write ends with SLVERR and no effect, because the top is not
       drained
   * - MODEL_DATA write against a window held for a chunk not yet opened
     - accepted. The window is aligned after the next header, with the new
       table.
   * - COSTS write while a window is between its first beat and the start of
       its alignment
     - The order is free, and the window uses the old or the new costs. A
       window whose first beat is offered after the write's response uses the
       new ones.
   * - THRESHOLD write while a chunk is open
     - The order is free for that chunk. A chunk whose header is taken after
       the write's response uses the new value.
   * - CTRL.run cleared in mid-chunk
     - the chunk's remaining beats are still accepted and its windows finish.
       STATUS.drained follows once its result has left.
   * - CTRL.run cleared as a header is offered
     - Let E be the ``clk`` edge that takes the write. A header taken at E+2
       or earlier opens its chunk, as in the row before, whatever the run bit
       reads when the chunk opens. From E+3 no header is taken until run is
       set again.
   * - results of all eight lanes in one cycle
     - all are taken in that cycle. The chunk's best result is the same in
       any arrival order.
   * - two open chunks with the same read tag
     - a window goes to the older one that has not seen ``last``. If the
       older one lost its ``last`` window, the younger one's windows are
       aligned for it, so the older one ends without the error bit (its
       result may use the younger one's candidates), and the younger one
       ends with an error result.
   * - window that matches no open chunk, and a header with another tag
       taken on ``ev_*`` in the same few cycles
     - Let E be the ``clk`` edge that takes the window's second beat. A
       header taken at E-1 or earlier opens its chunk before the window is
       matched, so the chunk waits for ``last`` then. With room in the kept
       list it is closed with an error result as under Tag matching and its
       windows are dropped. With the list full the window is dropped, and the
       chunk is aligned as usual. A header taken at E or later
       comes after the window, which is matched again against the new chunk
       and dropped if it still matches nothing. The new chunk is then aligned
       as usual.
       A header held inside after a break counts as taken when its chunk
       opens, not when ``ev_*`` takes it. With a collector entry the last
       thing it waits for, that is the edge that takes a result on ``res_*``,
       and the rule above applies to that edge.
   * - header offered with no free event slot or collector entry
     - ``ev_ready`` stays low until both are free. A header that breaks a
       chunk is the exception given under Framing.
   * - ``res_ready`` held low
     - results wait in the collector. Once its four entries are full, no new
       header is taken and the next windows are held, so no result is lost.
   * - read of a counter (CHUNKS, WINDOWS, FRAMING, DROPPED, MATCHES) against
       an event that it counts, a main reset or an AXI reset (new in release
       1.1)
     - A read whose address is taken at ``clk_axi`` edge E counts an event at
       ``clk`` edge t only if t <= E-2. Every ``clk_axi`` edge is also a
       ``clk`` edge, so E-2 is the ``clk_axi`` edge before E. For CHUNKS and
       MATCHES, t is the edge that takes the result on ``res_*``, and for a
       framing error on ``win_*`` it is the edge that takes the beat out of
       place. For these the converse holds too. With the address taken at
       ``clk`` edge 102, for example, a result taken at edge 100 is in the
       read, and one taken at 101 or 102 is in the next read. A framing error
       on ``ev_*`` and a dropped window are counted one or more cycles after
       the edge that takes their beat, and WINDOWS counts results that the
       lanes return inside the block, so for them only the bound holds. A
       read that counts a result in CHUNKS also counts every window aligned
       for its chunk in WINDOWS. Once FRAMING or DROPPED has saturated, an
       event no longer changes it. A main reset in mid-traffic clears every
       counter, and a result that it withdraws from ``res_*`` is not counted,
       even when ``res_ready`` is high at the first ``clk`` edge after
       ``rst_n`` falls. A read sees the main reset's clear when E-1 is at or
       after the reset's first ``clk`` edge. An AXI reset during a read
       abandons the read with no response. The counters are kept, and results
       taken during the AXI reset are counted.
   * - STATUS read against a result taken on ``res_*``
     - Bit 2 follows the sampling rule given with STATUS. With the address
       taken at ``clk`` edge 102, for example, a result taken at edge 100 has
       cleared the bit, and one taken at 101 or 102 has not. A result
       offered from edge 100 on sets it for that read, and one offered from
       101 on does not. When the next result is complete in the collector, it
       is offered at the edge after the take, and only a read whose E-1 is
       that edge returns 0. A take at 100 with the next result at 101 gives 0
       at 102, and a take at 99 or 101 gives 1, so a host that polls STATUS
       can miss the gap between two results.

Resets
======

The derived resets assert as soon as their inputs fall. Each ends at the
second rising edge of its clock after its input rises. No port takes a
transfer while the logic behind it is in reset. Each port first takes a
transfer at the second rising edge of its clock after its reset ends: a
header or window beat at the fourth ``clk`` edge after ``rst_n`` rises, and an
AXI transfer at the fourth ``clk_axi`` edge at which ``axi_rst_n`` is high. A
transfer offered from the first cycle after the reset ends is taken at that
edge.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - While asserted
     - Mid-transfer and after
   * - main (``rst_n``)
     - ``ev_ready`` and ``win_ready`` fall as soon as ``rst_n`` falls, and
       ``res_valid`` at the reset's first ``clk`` edge. STATUS[1] reads 1. AXI
       answers. Configuration writes take effect, and MODEL_DATA writes are
       refused as given with MODEL_DATA.
     - every open chunk, held window and pending result is lost with no
       result, and a result offered on ``res_*`` is withdrawn. Counters and
       ERRORS are cleared. Both receivers then expect a first beat, so the
       rest of an interrupted chunk or window is discarded and counted as
       framing. Configuration and the pore model are kept.
   * - AXI (``axi_rst_n``)
     - the AXI ready and valid outputs are low. Streams and alignment run on.
     - a write whose address and data were both taken has taken effect, and
       its response is lost. A write with only one of them taken has no
       effect. A read in progress returns nothing. Configuration is kept.
       After a lost MODEL_DATA response the host reads MODEL_ADDR to learn
       whether the entry was written.
   * - power-on (both low)
     - ``axi_clk`` gives at most one more edge, at the first ``clk`` edge of
       the reset, and then stops. Both other resets are also asserted.
     - CTRL, COSTS, THRESHOLD and MODEL_ADDR read zero. ``axi_clk`` starts
       when either input rises. The AXI reset ends at the second ``clk_axi``
       edge at which ``axi_rst_n`` is high, so the AXI side leaves reset on a
       running clock in either release order.

For example, if ``rst_n`` rises first, the filter leaves reset while AXI stays
in reset until ``axi_rst_n`` rises. If ``axi_rst_n`` rises first, the host can
program the block while STATUS[1] still reads 1, and model writes end with
SLVERR until ``rst_n`` rises.

Lane ports
==========

Each lane (``fvit_lane``) has the ports below. Word formats are in the
Ferrierite-VIT specification, Load bus and result bus.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Bits
     - Use
   * - ``clk``
     - in
     - 1
     - main clock, pin at the middle of the spine edge
   * - ``rst_n``
     - in
     - 1
     - synchronous active-low reset from a top flop
   * - ``ld_valid``
     - in
     - 1
     - load word valid, at most one a cycle, no backpressure
   * - ``ld_data``
     - in
     - 40
     - load word
   * - ``ld_credit``
     - out
     - 1
     - one-cycle pulse with each RESULT word, a raw-window buffer is free
   * - ``rs_valid``
     - out
     - 1
     - result bus valid
   * - ``rs_data``
     - out
     - 64
     - DONE or RESULT word
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of the lane's clock gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - lane scan chains

Every input is registered at the lane edge, and every output comes straight
from a lane flop. The lane side of each link has 150 ps, from the pin to the
capturing flop including setup, or from the clock to the pin, counted from the
lane's mean register clock arrival. The top side holds the rest of the cycle
and any hold delay that short links need.
