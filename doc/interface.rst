Douai-LLRC interface specification
==================================

Douai-LLRC turns the three sense bits of every cell of a soft-read TLC
codeword into a 6-bit LLR. The LLR of a cell is looked up in a table whose
index combines the cell's read region with the states of the same column on
the two neighbor wordlines. The table is trained from the decoder's corrected
bits. This document gives what is seen at the ports and the registers, fully
enough to verify from. Cycle figures count rising edges of ``clk``. A
transfer happens at an edge where valid and ready are both high, and only
transfers count. A sender may lower valid or change its data at any edge
before its beat is taken.

One codeword is 16,384 cells, sent as 256 beats of 64 cells. Cell ``c`` of
beat ``j`` is column ``64j + c``.

Top ports
---------

=================  ===  =====  ===========================================
port               dir  width  meaning
=================  ===  =====  ===========================================
clk                in   1      functional and scan shift clock
rst_n              in   1      synchronous reset, active low
rb_page_valid      in   1      hard-page beat valid
rb_page_ready      out  1      hard-page beat accepted
rb_page_data       in   384    word ``j`` of pages 0 to 5, page ``p`` in bits ``64p+63:64p``
rb_page_last       in   1      beat 255 of a page set
rb_sense_valid     in   1      sense or configuration beat valid
rb_sense_ready     out  1      sense or configuration beat accepted
rb_sense_data      in   192    cell ``c`` in bits ``3c+2:3c``, or a configuration word
rb_sense_cfg       in   1      the beat belongs to a configuration packet
rb_sense_last      in   1      last beat of a configuration packet
dec_llr_valid      out  1      LLR beat valid
dec_llr_ready      in   1      LLR beat accepted
dec_llr_data       out  384    LLR of cell ``c`` in bits ``6c+5:6c``, two's complement
dec_llr_last       out  1      beat 255 of a codeword
dec_bit_valid      in   1      corrected-bit beat valid
dec_bit_ready      out  1      high whenever the block is out of reset
dec_bit_data       in   64     corrected bit of cell ``c`` in bit ``c``
dec_bit_last       in   1      last beat of a codeword's return
dec_bit_fail       in   1      the codeword did not decode
scan_en            in   1      scan shift enable, low in functional mode
scan_in            in   16     scan chain inputs
scan_out           out  16     scan chain outputs, low in the RTL
=================  ===  =====  ===========================================

Reset
-----

``rst_n`` is sampled on every edge. Call ``R`` the edge that first samples it
low. From the cycle after ``R`` until reset ends, ``rb_page_ready``,
``rb_sense_ready``, ``dec_bit_ready`` and ``dec_llr_valid`` are low, so no
transfer happens at any edge after ``R``. A beat that was accepted at ``R``
or before is lost, and an LLR beat that was presented but not taken is withdrawn.
The decoder must be reset with ``rst_n``, because a return that started before
the reset cannot be told from a new one.

Call ``E`` the edge that first samples ``rst_n`` high after a reset. The ready
outputs rise after edge ``E + 2``, so the first transfer on ``rb_page``,
``rb_sense`` or ``dec_bit`` can happen at edge ``E + 3``. Reset may last a
single edge. There is one clock domain, so a reset of the block is the reset
of every part of it.

Reset loads the register defaults below, empties every queue, buffer and
page set, gives back every credit, sets every count to zero, sets the
generation to 0 and loads the table defaults.

Hard pages (rb_page)
--------------------

A page set is the six hard pages of wordlines ``n-1`` and ``n+1``: pages 0,
1 and 2 are the lower, middle and upper page of ``n-1``, and pages 3, 4 and 5
those of ``n+1``. A set is 256 beats; beat ``j`` carries word ``j`` of every
page, and bit ``c`` of page ``p``'s word ``j`` is the page's column
``64j + c``. ``rb_page_last`` is informative only: the block counts beats,
and beat 255 ends a set.

The block holds two page sets. Codeword ``k`` after reset uses the ``k``-th
page set received after reset. The block counts beats from 0 after every
reset, so a set cut short by a reset must be sent again from its beat 0.

After a reset, sets 0 and 1 are accepted one beat an edge. Set ``k+2`` goes
into the banks of set ``k``, which become free in the cycle of codeword
``k``'s read for beat 255. The first beat of set ``k+2`` can be accepted from
two edges after the edge that accepts sense beat 254 of codeword ``k``, and
is accepted at that edge when it is waiting and the aligner does not stall.
The aligner stalls while the next sense beat waits for its page set, for a
free beat of the index ring, or for space in the LLR queues (back-pressure
from ``dec_llr_ready``). Until the banks are free, the first beat of set
``k+2`` waits in the input register, which captures every ``rb_page`` beat at
the pins, with ``rb_page_ready`` low meanwhile, and one beat an edge follows.
Between the input register and the banks, each page has a one-word write
register. A word whose bank is being read is written one cycle late through
it, and so is every later word of that page until a gap on ``rb_page``. A
word stays in the write register for one cycle only, because its bank is not
read in the next cycle. Each page is read for its codeword only after its
own word 255 is written, so
LLR beat 3 of codeword ``k+2``, the first beat that uses every page at any
offset, leaves no earlier than 13 edges after the set's last beat. To sustain
the rate, the next page set must arrive without gaps while the codeword
before it is read.

Sense beats and configuration packets (rb_sense)
------------------------------------------------

A beat with ``rb_sense_cfg`` low is a sense beat. Its bits ``3c+2:3c`` are
the read region ``r`` of cell ``c`` (0 to 7). Sense beats carry no header;
every 256 sense beats form one codeword, and ``rb_sense_last`` is ignored on
them.

A configuration packet is a run of beats with ``rb_sense_cfg`` high, the last
of which also has ``rb_sense_last`` high. Each beat writes one register:

==========  ========================================
bits        field
==========  ========================================
15:0        register address
47:16       write data
191:48      ignored
==========  ========================================

A packet starts between codewords, after a reset or after beat 255 of one
codeword, and before beat 0 of the next. Every codeword before a packet uses
the old values and every codeword after it the new ones. To make that so,
``rb_sense_ready`` stays low after the packet's last beat (the hold):

- for a packet that writes aligner registers only, until the sense beats
  ahead of it have left the index former and the first read of the waiting
  page set has been repeated with the new values. The hold is at most
  ``HOLD_ALIGNER`` cycles;
- for a packet with a ``COUNT`` write, until the broadcasts of all its writes
  have landed in all four tables. The hold is at most ``HOLD_SLICE`` cycles.

The hold is counted from the edge that accepts the packet's last beat to the
first edge that can accept the next sense beat, with no stall in the aligner.
A packet with neither an aligner register nor a ``COUNT`` write, such as one
that writes only ``SAMPLE_ENABLE`` or only ``COUNT`` entries at or above
``TABLE_ENTRIES``, has the hold of an aligner-only packet.

Writes to an unknown address are ignored. A packet that is followed by a sense
beat before its last beat is a protocol error: its writes take effect, with no
hold. A packet that starts inside a codeword is a protocol error too, after
which the outputs are undefined until the next reset.

Configuration registers
-----------------------

==============  ===============  =====  =========  =================================================
address         name             bits   reset      meaning
==============  ===============  =====  =========  =================================================
0x0000 + p      PAGE_OFFSET[p]   8:0    0          signed column offset ``o`` of page ``p``, -256 to +255
0x0008          FILL             5:0    0x3f       bit ``p``: value of page ``p`` outside the codeword
0x0010          NEXT_CLASS_MAP   15:0   0xfa50     bits ``2s+1:2s``: class of n+1 state ``s``
0x0011          PREV_CLASS_MAP   15:0   see below  class of n-1 state ``s``
0x0100 + e      COUNT[e]         31:0   0          bits 15:0 the zero count, 31:16 the one count of entry ``e``
0x0200          SAMPLE_ENABLE    0      1          sampled events are sent
==============  ===============  =====  =========  =================================================

``PREV_CLASS_MAP`` holds ``B = log2(TABLE_ENTRIES) - 5`` bits a state, state
``s`` in bits ``Bs+B-1:Bs``, so only its low ``8B`` bits are used. Its reset value is 0xf0 for 64 entries and 0xfa50
for 128; with 32 entries it has no bits. ``COUNT`` writes set the counts of
the entry and reach the tables through the normal recompute and broadcast.
Data bits above a register's width are ignored.

Index forming
-------------

Let ``P_p[x]`` be bit ``x`` of page ``p`` (column ``x``, 0 to 16,383) of the
codeword's page set, and ``o_p`` its offset. The neighbor bit of page ``p``
for the cell at column ``x`` is ``P_p[x + o_p]`` when ``0 <= x + o_p <=
16383``, and ``FILL[p]`` otherwise.

The state of a neighbor wordline is the 3-bit number {upper, middle, lower}:
``s_prev = {b2, b1, b0}`` and ``s_next = {b5, b4, b3}``, where ``b_p`` is the
neighbor bit of page ``p``. The classes are ``NEXT_CLASS_MAP[2 s_next + 1 :
2 s_next]`` (2 bits) and the ``B``-bit field of ``PREV_CLASS_MAP`` for
``s_prev``. The index of the cell is the concatenation {next class, prev
class, region}, ``log2(TABLE_ENTRIES)`` bits, with the region in the low 3
bits.

Entry ``e`` is owned by slice ``e mod 4``. Slice ``k`` handles cells ``16k``
to ``16k + 15`` of every beat.

LLR table and output
--------------------

Each slice holds a copy of the table of ``TABLE_ENTRIES`` signed 6-bit LLRs.
After reset, entry ``e`` holds the default of its region ``r = e mod 8``:

======  ===  ===  ===  ===  ===  ===  ===  ===
r       0    1    2    3    4    5    6    7
LLR     15   9    5    2    -2   -5   -9   -15
======  ===  ===  ===  ===  ===  ===  ===  ===

Beat ``j`` of codeword ``k`` leaves on ``dec_llr`` as beat ``j`` of the
``k``-th codeword, in order, with ``dec_llr_last`` on beat 255. Cell ``c``'s
LLR is the table entry of its index at the time of the lookup. The lookup
edge is the edge that registers the LLR, and it sees every broadcast written
to the table at an earlier edge. The lookup of a sense beat happens before its
LLR beat is transferred, ``LOOKUP_LATENCY`` edges after its acceptance with no
stall in the aligner and later with one. Sense beats are looked up in the
order accepted.

``dec_llr_valid`` rises when a beat is ready, whatever the state of
``dec_llr_ready``. Once valid is high, data and last hold until the transfer.
``dec_llr_ready`` may toggle in any cycle, and no beat is lost or repeated.

Corrected bits (dec_bit)
------------------------

The decoder returns the corrected bits of each codeword in codeword order, as
beats of 64 bits; bit ``c`` of beat ``j`` is the corrected bit of cell ``c``
of beat ``j``. ``dec_bit_ready`` is high whenever the block is out of reset.

- A beat is taken for codeword ``k`` only when ``k``'s last LLR beat has been
  transferred, at the same edge as the beat or earlier, and ``k``'s return has
  not ended. A beat that arrives with no
  such codeword outstanding is dropped.
- A return ends at the beat with ``dec_bit_last`` high, or at its beat 255,
  whichever comes first. The next beat belongs to the next codeword.
- A beat with ``dec_bit_fail`` high ends the return and releases the
  codeword's indices unused; no event is sampled from it.
- A return that ends before beat 255 releases the beats after it unused.

Update loop
-----------

Training counts, for every entry, the cells of that entry whose corrected bit
was zero (``n0``) and one (``n1``).

Sampling. For each return beat (not failed) slice ``k`` reads the 16 stored
indices of its cells and picks at most one of them. The lanes are tried in the
order ``s, s+1, ..., s+15`` (mod 16), where ``s`` is the rotating start, and
the first lane whose owner slice (index bits 1:0) has a credit is sent as the
event {entry, corrected bit, generation of the stored beat}. No event is sent
when no lane's owner has a credit or ``SAMPLE_ENABLE`` is 0. ``s`` is 0 after
reset and advances by one after every return beat that is taken and not
failed, whether or not an event is sent. The
choice depends on the indices only, never on the corrected bits.

Credits. Every slice holds 4 credits for each owner, 0 to 4. Sending an event
takes one; the owner returns it when it picks the event.

Owner. Each owner has one input queue of depth 4 for each source slice. Each
cycle it picks one event: a pending ``COUNT`` write first, else the first
non-empty queue from a round-robin pointer, which then moves to the queue
after the one picked. The pointer starts at source 0 after reset, and a
``COUNT`` write does not move it. An event whose generation differs from the
owner's current one is dropped when picked; it still takes that cycle's
pick, moves the pointer and returns its credit.

Count update. For an event with corrected bit ``b``, ``a_b = n_b + 1`` and the
other count is unchanged. For a ``COUNT`` write, ``a0`` and ``a1`` are the
written values. If ``a0`` or ``a1`` equals 65535, both are halved (shift right
by one); the new counts are then stored. The update takes one cycle, so
events to one entry picked in successive cycles both count.

LLR. With ``L(x) = 16p + m`` for ``1 <= x <= 65535``, where ``p`` is the
position of the leading one of ``x`` and ``m = ((16x) >> p) mod 16`` the four
bits below it, and ``D = L(n0 + 1) - L(n1 + 1)``:

    LLR = min(31, max(-31, floor((D + 4) / 8)))

``L(x)`` is ``log2(x)`` in units of 1/16, taken from the leading one and a
linear 4-bit mantissa, and the LLR is ``S = 2`` applied to the difference,
rounded half up. The formula above is the definition (``n0 = 0`` and
``n1 = 4`` give -4, where exact logarithms give -5). Every update, by an
event or a ``COUNT`` write, is broadcast and written into all four tables in
the same cycle, whatever the generation is when it lands. Once the loop has drained, every entry of every
table holds the LLR of its owner's counts, or its default if no update has
reached it since reset.

Generation. A 2-bit generation is stored with every beat in the index ring
and carried by the events sampled from it. It advances by one at the first
``COUNT`` write of a packet, and only if a sense beat has entered the ring
since the last advance or since reset. A ``COUNT`` write to an entry at or
above ``TABLE_ENTRIES`` is ignored like a write to an unknown address. It
neither advances the generation nor counts as a ``COUNT`` write for the hold.
The new generation and ``SAMPLE_ENABLE`` take effect at the edge after the
one at which the write is captured in the slices, so a ``COUNT`` write's own
pick is the first to compare against the new generation. The ring holds two
codewords, so a generation cannot return to an older codeword's value while
that codeword's return is outstanding. An event of a codeword read before a
packet is dropped if it is picked after the new generation takes effect. One
picked earlier counts, and its broadcast is written into all four tables
even when it lands after the change. Only the pick compares
generations. An owner sends its broadcasts in pick order and all four
broadcast routes have the same latency, so the broadcast of a ``COUNT`` write
lands after those of the earlier updates of its entry. When the hold after a
packet that advances the generation ends, every event of the old generation
that counted has reached all four tables.

Timing. With no contention, the event of a return beat accepted at edge ``t``
is captured at edge ``t + 5`` (loop cycle 0), and its broadcast is written
into the tables at loop cycle 10:

=====  =============  ====================================================
cycle  where          step
=====  =============  ====================================================
0      source slice   event captured, credit taken
1      top            routed to the owner by entry bits 1:0
2      owner slice    written into the source's input queue
3      owner slice    pick registered, credit sent back
4      owner slice    counts updated
4      top            credit routed to the source
5      source slice   credit captured
6      source slice   credit counted, usable by the event captured at cycle 7
5-7    owner slice    log2 of both counts, difference, scale, round and clamp
8      top            broadcast routed to all four slices
9      every slice    broadcast input register
10     every slice    table entry written, seen by lookups from cycle 11
=====  =============  ====================================================

A ``COUNT`` write reaches its owner's pick register two cycles after it
reaches the slice, ahead of every queued event. The loop takes 10 cycles from
the sampled event to all four tables, against the limit of 14.

The update-loop latency is measured at the ports. A return beat transferred
at edge ``t`` changes an entry, and ``u`` is the earliest lookup edge whose
LLR shows the new value (a sense beat accepted at edge ``a`` with no stall is
looked up at ``a + LOOKUP_LATENCY``). The latency is ``u - 1 - (t + 5)``,
the loop cycle at which the table is written.

Requests that meet
------------------

Where two requests meet on one entry, register or resource, the outcome is as
below. Where the order is free, the ports do not fix which of the outcomes
given happens.

======================================  =====================================================
case                                    outcome
======================================  =====================================================
page set write and read                 Each page is read only after its own last write. A
                                        word whose bank is being read is written one cycle late
                                        through the page's one-word register, and so are the
                                        page's later words until a gap on ``rb_page``. The
                                        register's word is always written in the next cycle,
                                        when its bank is not read. A bank never has a read and
                                        a write in one cycle.
index ring write and return read        The read goes first; the write waits one cycle in a
                                        one-entry buffer. Beat 0 of every codeword is held in
                                        registers and never meets a read.
table lookup and broadcast write        The lookup in the cycle after the write sees the new
                                        value; the lookup at the write edge sees the old one.
broadcasts to one table                 Up to four a cycle, one an owner; their entries differ.
two events to one entry                 Picked in successive cycles; both count.
credit return and event to one owner    A credit counted in one cycle can be taken by the
                                        event captured in the next, with no other credit held.
event and COUNT write at one owner      The write is picked first; events wait in their queues.
last LLR beat and first return beat     A return beat at the edge that transfers its
                                        codeword's last LLR beat is taken for that codeword.
configuration and sense beats           In arrival order, with the hold after each packet.
two writes to one register              Applied in packet order, so the later value stands.
                                        Two ``COUNT`` writes to one entry are both broadcast,
                                        in order.
packet during a return                  Every entry that the packet's ``COUNT`` writes set
                                        holds the written counts and their LLR when the hold
                                        ends, whatever events were on their way. For other
                                        entries the order is free: an event on its way may
                                        count or be dropped, and return beats near a
                                        ``SAMPLE_ENABLE`` write may be sampled under either
                                        value. An event that counts reaches all four tables.
generation change and old events        An event of the old generation picked after the
                                        change is dropped. One picked before the change
                                        counts and is written into all four tables, even if
                                        its broadcast lands after the change.
return beat and reset                   The return is abandoned; the decoder is reset too.
======================================  =====================================================

Partition interfaces
--------------------

Every partition port is driven by a register or captured by one inside the
partition, and the top adds exactly one register stage on every path between
partitions except ``llr`` and ``llr_pop``. In the tables, ``W`` is
``log2(TABLE_ENTRIES)`` and ``Q = W - 2``. Slice ``k`` of the index bus is
bits ``16Wk + 16W - 1 : 16Wk``, cell ``16k + i`` in bits ``Wi + W - 1 : Wi``
of it.

llrc_slice, instances ``u_slice0`` to ``u_slice3``:

================  ===  ======  ===========================================================
port              dir  width   meaning
================  ===  ======  ===========================================================
clk               in   1       clock
rst_n             in   1       the top's second reset stage, registered once more inside
slice_id          in   2       slice number, tied at the top
scan_en           in   1       scan shift enable
scan_in           in   2       scan chain inputs
scan_out          out  2       scan chain outputs
ix_valid          in   1       index or configuration beat
ix_last           in   1       beat 255 of a codeword, or the last beat of a packet
ix_kind           in   1       0 index beat, 1 configuration beat
ix_data           in   16W     16 indices; a configuration beat has {data, address} in bits 47:0
llr_valid         out  1       one LLR beat, a single cycle for each pop
llr_last          out  1       beat 255 of a codeword
llr_data          out  96      16 LLRs, cell ``16k + i`` in bits ``6i+5:6i``
llr_pop           in   1       send the head of the LLR queue
bit_valid         in   1       return beat taken for the oldest outstanding codeword
bit_last          in   1       the return ends with this beat
bit_fail          in   1       the codeword failed, release its indices
bit_data          in   16      corrected bits of the slice's cells
ev_valid          out  1       sampled event
ev_entry          out  W       its entry
ev_bit            out  1       its corrected bit
ev_gen            out  2       its generation
ev_in_valid       in   4       event from source ``s`` for this owner, in bit ``s``
ev_in_entry       in   4Q      entry bits ``W-1:2`` of each source's event
ev_in_bit         in   4       corrected bit of each source's event
ev_in_gen         in   8       generation of each source's event
ev_credit         out  4       credit returned to source ``s``, in bit ``s``
ev_credit_in      in   4       credit returned by owner ``o``, in bit ``o``
bc_valid          out  1       broadcast of an updated entry owned here
bc_entry          out  W       its entry
bc_llr            out  6       its LLR
bc_in_valid       in   4       broadcast of owner ``o``, in bit ``o``
bc_in_entry       in   4W      entry of each owner's broadcast
bc_in_llr         in   24      LLR of each owner's broadcast
free_count        out  9       index ring beats released in the cycle, 0 to 256
================  ===  ======  ===========================================================

llrc_aligner, instance ``u_aligner``. The ``rb_`` ports are the top's,
registered next to the pins, and the ready outputs are gated at the top.

================  ===  ======  ===========================================================
port              dir  width   meaning
================  ===  ======  ===========================================================
clk, rst_n        in   1, 1    clock and the top's second reset stage
scan_en           in   1       scan shift enable
scan_in           in   4       scan chain inputs
scan_out          out  4       scan chain outputs
rb_page_*         \-   \-      as at the top
rb_sense_*        \-   \-      as at the top
ix_valid          out  1       index or configuration beat to all four slices
ix_last           out  1       beat 255 of a codeword, or the last beat of a packet
ix_kind           out  1       0 index beat, 1 configuration beat
ix_data           out  64W     64 indices; a configuration beat repeats {data, address} in every slice's field
llr_credit        in   1       one beat left the four LLR queues
ring_free         in   9       index ring beats released in every slice
================  ===  ======  ===========================================================

Throughput
----------

With both read-buffer ports at full rate, ``dec_llr_ready`` high and the
decoder returning the first corrected bit of codeword ``k`` within
``DECODER_ALLOWANCE`` cycles of ``k``'s last LLR transfer and return beat
``j`` within ``DECODER_ALLOWANCE + j`` cycles, the block sends one codeword
every 256 cycles. A slower decoder slows the block by back-pressure only.

Implementation figures
----------------------

=====================  ======  ====================================================
name                   value   meaning
=====================  ======  ====================================================
LOOKUP_LATENCY         8       rb_sense acceptance to lookup, no stall
HOLD_ALIGNER           7       longest hold after an aligner-only packet
HOLD_SLICE             9       longest hold after a packet with a COUNT write
DECODER_ALLOWANCE      238     cycles from the last LLR beat to the first return beat
=====================  ======  ====================================================
