Douai-LLRC design review
========================

The plan was reviewed before any design work, by reading only, against the
requirements. Each finding below is a case that fails under the plan as it
stood, worked step by step. The fix is now part of the design plan and the
interface specification. A second review of the revised plan found five more
cases, R16 to R20. R21 and R22 were found by analysis of the RTL, and R23 when
the scan enable was first timed.

Each row names the run or check that covers it. Runs are the testbench's run
names. The status gives the result at commit a1d5ef2 for the bench and the
runs named in runs/ for the layout.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 14 6

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R1
     - Each slice kept two whole-codeword index slots. Codeword ``k``'s slot
       was free only at about cycle 527, even with a decoder that answers at
       once, and codeword ``k+2`` needs it at cycle 512. The rate fell to
       512 / (523 + D) of the target for a decoder latency D.
     - high
     - One ring of 512 beats per slice, even beats in one macro and odd
       beats in the other, released beat by beat. The rate holds while the
       decoder returns beat ``j`` within ``DECODER_ALLOWANCE + j`` cycles
       (the interface specification, Throughput).
     - workload, decoder_latency
     - passed (workload, decoder_latency)
   * - R2
     - With a registered ``rb_page_ready``, a page set freed after its last
       read in cycle 254, the next set's first beat was accepted at 256, the
       set was full at 513 and codeword ``k+2`` started at 514, not 512.
       Every bank is busy in every cycle, so there is no slack to lose.
     - high
     - ``rb_page_ready`` is decided from the read counter and rises in the
       cycle of the set's last read. A set's first read follows its last
       write in the next cycle. The rate needs ``rb_page`` without gaps.
     - workload, page_gaps
     - passed (workload, page_gaps)
   * - R3
     - At offset -1, cell 0 of beat 10 needs column 639 (word 9), but the
       window held words 10 and 11. One cell in 64 took a wrong neighbor
       state, and all 64 at offset -64. A moved window failed positive
       offsets the same way.
     - high
     - Read word ``j + 1 + (o >> 6)`` with an arithmetic shift and shift the
       window by ``o & 63``. Words outside 0 to 255 read as the fill state,
       and offsets run from -256 to +255.
     - offsets
     - passed (offsets)
   * - R4
     - Owners ran at full load and ownership follows the region bits, which
       are never evenly used. With half the events aimed at owner 0, about
       240 of the 512 events of a return were dropped, back-to-back events
       to one entry among them.
     - high
     - Each source holds 4 credits per owner queue, returned at the pick.
       The sampler takes the first lane from a rotating start whose owner
       has a credit, or sends nothing. No event that is sent is dropped.
     - one_owner
     - passed (one_owner)
   * - R5
     - Configuration left stream order. The next codeword's first bank read
       was issued before a new offset landed (beats 0 and 1 of ``k+1``
       wrong), a class map write could reach the last beats of ``k``, and
       broadcasts from counts gathered before a table write overwrote it. A
       table write and a broadcast in one cycle had no winner.
     - medium
     - ``rb_sense_ready`` stays low after a packet until the beats ahead of
       it have left the index former, and after a packet with slice writes
       until its broadcasts have landed. Slice writes go through the owner's
       arbiter, so each entry has one writer. A 2-bit generation on ring
       beats, events and broadcasts drops training from before the packet.
     - config
     - passed (config)
   * - R6
     - A registered ``dec_llr_ready`` moved the output on in the cycle ready
       fell, losing a beat, and held it in the cycle ready rose, repeating
       one.
     - high
     - ``dec_llr_ready`` drives the output register's load enable directly.
       Only its registered copy paces the pops from the slices.
     - llr_ready, random
     - passed (llr_ready)
   * - R7
     - ``rst_n`` passed three registers before the aligner's ready fell, so
       beats were accepted at the three edges after ``rst_n`` was sampled
       low, the last while the aligner was in reset. The top's own registers
       left reset a cycle early.
     - high
     - The ready pins are gated at the top with the reset stages (final form
       in R19), and the top's own registers take a third reset stage.
     - reset
     - passed (reset)
   * - R8
     - A synchronous reset acts only at a clock edge, and the gates on the
       counts, tables and pipelines were shut during reset. Counts kept
       their start values and the table defaults never loaded.
     - high
     - Every clock gate is held open while its partition's reset is
       asserted.
     - reset on RTL and netlists, the four-state reset simulation
     - passed (gatesim of the slice; four-state on placed netlists)
   * - R9
     - A return from before a reset, a missing ``dec_bit_last`` or an extra
       beat was matched to the wrong ring beats. It freed beats early and
       let later codewords overwrite indices still in use.
     - medium
     - Return beats are taken only for a codeword whose last LLR beat has
       left. A return ends at ``dec_bit_last`` or at beat 255, and the
       decoder is reset with ``rst_n``.
     - return_errors
     - passed (return_errors)
   * - R10
     - Round-robin pick and count update in one cycle are about 22 gate
       levels, about 790 ps in LVT at SS, against about 700 ps left after
       clock-to-output, setup, uncertainty and derate.
     - medium
     - The pick is registered in its own cycle. The update loop is 10
       cycles, with one top stage on each crossing.
     - placed timing of llrc_slice at SS
     - passed, +149 ps placed
   * - R11
     - With two top stages on llr and llr_pop, an 8-beat merge queue did
       not cover the pop loop (80 to 89% of the rate), and 3,080 queue flops
       crowded the band under the notch.
     - medium
     - No top stage on llr and llr_pop, a merge queue of 6 beats, and the
       merge in the hub at the inner corner.
     - workload, placed timing of llrc at SS
     - passed, 256 cycles; top placed +14.4 ps
   * - R12
     - The floorplan implied 0.114 um2 per cell in the slice and 0.159 in
       the aligner, so the two could not both start at 54%. The channel
       between the aligner and the notch was 7 um, not the 6 um stated.
     - medium
     - Both partitions are sized from one figure, 0.127 um2 per cell, plus
       the macros' LEF area over the core, and the floorplan was redrawn
       (the design plan, Sizes and areas).
     - the floorplan check script, and the cell areas of the first synthesis
     - passed (floorplan check)
   * - R13
     - The kit's figures put most of the drop in the top's mesh (1.3 to 2.7%
       with 50 um bumps) and a partition's own drop near 0.2%. A split of 2%
       for the top and 1% for each partition left the top short.
     - low
     - 2.5% for the top and 0.5% for each partition, with bumps on a 50 um
       grid per rail given as points across each pad.
     - IR drop at the first routed run
     - open: slice 0.227% and aligner 0.339% against 0.5%; the top at its
       bumps 5.05% on VDD and 34.6% on VSS against 2.5% (top sign-off,
       49c47f0), the VSS figure on band rails that the grid's halo left
       unconnected, fixed in the flow and not yet run
   * - R14
     - A count of 65535 makes log2(n + 1) a 17-bit operand, which a 16-bit
       sum wraps to 0.
     - low
     - Both counts are halved when either would reach 65535.
     - saturation
     - passed (saturation)
   * - R15
     - At 128 entries the index is 7 bits, and the buses no longer had the
       widths stated.
     - low
     - Widths that follow the index are functions of ``TABLE_ENTRIES``.
       Partition pins and the band are sized for 128 entries.
     - synthesis of llrc_slice at 32, 64 and 128 entries
     - done: 13,603, 20,087 and 32,794 cells
   * - R16
     - The decoder raises ``dec_llr_ready`` only after it sees
       ``dec_llr_valid``. With the output register loaded only while ready
       is high, valid never rises, and the block and the decoder wait for
       each other.
     - high
     - The output register loads when it is empty or ``dec_llr_ready`` is
       high. The slice queues are popped whenever the merge has space not
       reserved for beats in flight.
     - llr_ready, with a decoder that waits for valid
     - passed (llr_ready)
   * - R17
     - Page 0 at offset 0 and page 1 at -1. Page 0's bank is read in cycles
       -1 to 254 and page 1's in cycles 0 to 255. A set written in step can
       start only after page 1's last read and writes its last word in the
       cycle page 0 must read its first for the set's next codeword. The
       banks need 513 cycles per two codewords.
     - high
     - A one-word write register per page. The next set is accepted one
       cycle early, and each page whose bank is still being read writes one
       cycle late.
     - offsets, with page 0 at 0 and page 1 at -1 at full rate
     - passed (offsets, page_gaps)
   * - R18
     - The generation is 2 bits. Four packets with ``COUNT`` writes and no
       codeword between them, while an older codeword is still in the
       decoder, bring the generation back to that codeword's value, so its
       return trains the new table.
     - medium
     - The generation advances only if a sense beat has entered the ring
       since the last advance. Owners and tables accept an event or
       broadcast only of an equal generation.
     - generation
     - passed (generation)
   * - R19
     - A reset of one or two edges. With ready gated by the first reset
       stage only, ready rises again before the third stage has reset the
       partitions, and a beat taken then is lost in their reset.
     - high
     - Each ready pin, and ``dec_llr_valid``, is ANDed at the top with all
       three reset stages.
     - reset, with a single-edge reset
     - passed (reset)
   * - R20
     - An offset change between two codewords. The first window word of the
       next codeword was read during the last beat of the one before, with
       the old offset, so beat 0 of the next codeword used a word from the
       wrong address.
     - medium
     - After every packet the first read of the waiting page set is repeated
       with the new values before ``rb_sense_ready`` rises.
     - config, early_read case
     - passed (config)
   * - R21
     - Found by analysis after the RTL. The ring's two-entry write buffer
       overflows while the aligner writes every cycle and a decoder that is
       behind returns codewords back to back, each ending early on an even
       beat: every jump to beat 0 puts two reads in a row on the even macro
       and strands one more write, and the fifth overwrites a waiting one.
     - high
     - Beat 0 of each codeword is kept in registers, so successive reads and
       successive writes never share a macro and one buffer entry bounds
       every case. An assertion in the RTL holds the bound.
     - return_errors, with nine even early ends in one busy stretch
     - passed (return_errors)
   * - R22
     - A packet with ``COUNT`` writes is accepted while a return is taken.
       An event of the old generation that its owner picks in the last
       cycles before the slices use the new generation still counts, but its
       broadcast reaches the tables after the change and is dropped. For an
       entry that the packet does not write, the table then lags the counts
       until the entry's next update, and training from a codeword read
       before the packet lands after it, which the interface specification
       had ruled out. In the generation run of commit 2316ad4, a probe on
       slice 0's table inputs (not kept) counted 28 broadcasts dropped this
       way; no other run drops any.
     - low
     - Only the owner's pick compares generations. Every update that an
       owner makes, by an event or a ``COUNT`` write, is written into all
       four tables, and the broadcast path carries no generation (RTL from
       commit e780ea0). An entry's broadcasts land in pick order, so
       entries that a packet writes still end with exactly the written
       counts (interface specification, Update loop, Generation).
     - generation, which reads every table at the end of each segment and
       whose last segment sets two counts during a return
     - passed (generation, bench at 6526577 on all three levels); failed
       on the RTL of 2c79358 with 28 entries behind their counts (run
       record Generation change and broadcasts)
   * - R23
     - ``scan_en`` was held by case analysis in both modes at every level,
       so its tree to about 23,400 scan flops and to every clock gate's test
       enable was timed in neither. The partition flows also take its paths
       as false in repair, so its hold is never repaired there.
     - medium
     - The shift mode sets no case analysis on ``scan_en`` (the plan,
       Scan). The partition flows repair its hold as the top's flow does
       (from commit 07c9ad0, not yet built), and the top needs a buffer
       tree for it.
     - signoff slack in the shift mode at every level, and the flat timing
       run in the shift mode
     - open: the slice misses hold from ``scan_en`` by 16.8 ps at SS and
       9.4 ps at FF (flow d88de73), and by 17.4 and 9.8 ps on the slice of
       flow fa758a4; flat timing misses setup by 339.8 ps at
       SS into slice 3, behind the top's string of repeaters, which the top's
       own sign-off (+94.4 ps) does not see

Late-write path
---------------

After the first review, the page store's late-write path was reviewed on its
own: the one-word write register of each page, the page set accepted one
cycle early, and the pages that write one cycle late. That review read the
requirements and the page store's part of the specification only, and worked
each case on a cycle model of that text. Its findings are L1 to L5, and L6
to L10 are outcomes that the text left unstated. We checked each against the
RTL and the bench. The RTL has none of the faults. It decides lateness word by
word from the read that the word meets, never reads a word outside the page,
and releases each page for reading once its own word 255 is written. The
text was wrong or silent, and the design plan (Page write registers) and the
interface specification (Hard pages, Requests that meet) now state what the
RTL does. The late_write segments run at the end of the offsets run, and
alone with ``+test=late_write``. The status is the bench at commit d47786c.

A read and a write on one bank in one cycle would show as a wrong LLR,
which the bench checks on every cell of every beat against its own indices,
with a table in which most entries have an LLR of their own in the
late_write segments. Since the page store change, assertions in the page
store also hold that a write register's bank is free in the next cycle and
that a page is read only once full (Page store logic that legal traffic
never uses).

The segments caught none of the five mutant survivors in the page store.
With them the aligner's mutants stood at 24 of 30 and 16 of 20 in control
logic, each mutant with the same verdict as before (signoff mutants on
llrc_aligner, commit d47786c). Those survivors acted only when a word waits
in the write register while its bank is read, when one page needs words of
both sets at beat 255, after a packet inside a codeword, or in the first
cycle after a reset, while the input register is empty. The proofs in the
run record Aligner mutants show that no legal traffic does any of the first
three, and that logic has since been removed (Page store logic that legal
traffic never uses).

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 14 6

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - L1
     - "A set is read only after its last write" breaks the text's own
       schedule. With page 0 at 0 and page 1 at -1 at full rate, page 1
       writes word 255 of set ``k+2`` in cycle 511, when page 0 reads word
       0 of that set. Built as written, codeword ``k+2`` starts in 512, 513
       cycles per two codewords.
     - medium
     - Text only. The RTL releases each page on its own, from the cycle
       after its word 255 is written, so page 0 reads in 511 and page 1
       from 512. The rule now reads per page.
     - late_write, eight codewords at (0, -1, 0, 0, 0, 0) with their first
       LLR beats timed
     - passed, 256 cycles in 7 of 7
   * - L2
     - Page 1 at -1 for codewords ``k`` and ``k+1``, a packet that sets it
       to 0 before ``k+2``, and a gap on ``rb_page`` inside set ``k+2``.
       With the read start of the text, the cycle after the set's last
       beat, page 1's late write of word 255 meets ``k+2``'s read of word 0
       on one bank.
     - high
     - Text only. A gap empties the input register, the write register
       writes out, and the page then writes in step. A page is read only
       after its own word 255 is written, and a word is held while its bank
       is read, so no bank has a read and a write in one cycle.
     - late_write, with a 200-cycle gap before beat 100 of set ``k+2``, a
       gap before beat 255 with page 0 also going to -1, and no gap with
       all six offsets changed
     - passed
   * - L3
     - The read rule never says that words outside 0 to 255 are not read.
       An 8-bit address wraps, and at offset 0 the read for beat 255 (word
       256, so 0) meets the in-step write of word 0.
     - medium
     - Text only. The RTL issues no read outside the page and gives the
       window ``FILL[p]`` there. The plan now says so.
     - late_write, all six pages at 0, -1, 255 and -256 at full rate
     - passed, 256 cycles in 8 of 8
   * - L4
     - "Each bank is busy in every cycle, with 256 reads every 512 cycles"
       holds only for offsets from -64 to 63. At 255 a bank has 253 reads a
       codeword.
     - low
     - Text only, no functional effect. A bank has at most 256 reads a
       codeword, ``256 - q`` for ``q >= 0`` and ``257 + q`` for ``q < 0``.
     - none, wording
     - text changed
   * - L5
     - "A set that is still read when its replacement starts is written one
       cycle late, page by page" can be read as the whole set late. Page 0
       at offset 0 would then write word 255 in cycle 511 and read word 0
       for ``k+2`` in the same cycle.
     - low
     - Text only. Only a page whose own bank is read when its word is due
       writes late.
     - late_write, as L1 and L2
     - passed
   * - L6
     - Which offset decides lateness, and when. A packet that changes page
       1 from -1 to 0 before codeword ``k``'s read for beat 255 would judge
       the page in step while its bank is still read.
     - medium
     - None needed. The RTL decides from the bank's read in the cycle the
       word is due, not from the offsets, and a packet is issued only after
       the beats ahead of it have left the aligner's pipeline.
     - late_write, config
     - passed
   * - L7
     - ``rb_page_ready`` only in internal terms, with no count of the
       registers between the pin and the bank.
     - medium
     - The interface now counts the first beat of set ``k+2`` from the
       acceptance of sense beat 254 of codeword ``k`` (2 edges, exactly at
       full rate) and names the input and write registers.
     - every run checks the bound; late_write checks the edge at full rate
     - passed, 2 edges for all 15 timed sets
   * - L8
     - No rule, in port terms, for the earliest use of a set after its
       last beat.
     - medium
     - The interface now gives it: LLR beat 3, the first that reads every
       page at any offset, leaves no earlier than 13 edges after the set's
       last beat.
     - every run; late_write times a codeword that waits for its set
     - passed, 13 edges at the least (offsets), 14 for beat 0 of the
       waiting codeword
   * - L9
     - A gap inside a set: whether a word waiting in the write register is
       written when no beat follows.
     - low
     - None needed. The write register writes in the cycle after it takes
       a word, whether or not a beat follows, and the page is in step
       after the gap.
     - late_write, both gap cases
     - passed
   * - L10
     - Reset: whether a beat taken at edge ``R`` is lost, and that the read
       buffer must restart a set at beat 0.
     - low
     - The hard-page text now says that a set cut short by a reset is sent
       again from beat 0, and the Reset section that a beat accepted at
       ``R`` or before is lost. The bench drops the transfers at ``R``
       and the RTL agrees.
     - reset, with sets cut at chosen beats
     - passed

Page store logic that legal traffic never uses
----------------------------------------------

At make signoff at 2c79358 the aligner's mutants check left six survivors,
and none could be reached from the ports with traffic that the interface
specification allows (run record Aligner mutants, Before the page store
change). Five of them pointed at logic in the page store that never decided
anything:

- The bank of a word in a write register is never read in the cycle after
  the word was taken, so the ``late_busy`` term, ``late_free`` and the hold
  paths of ``late_valid``, ``late_set`` and ``late_address`` were redundant
  (proved for any input sequence at the page store's ports, with the beat
  flags from the beat count).
- The beat-255 conflict guard of the early prime and the ``~beat_first``
  term of ``beat_ready`` act only if offsets change inside a codeword, which
  packets between codewords rule out (proved under that rule).
- No read decision consults a page that writes through its write register
  before its word 255 is in that register, so the final-word flag of the
  write register made no difference (proved under the same rule and the
  aligner's drain before a packet).

Closed at commit 1b611af. The logic is removed, and the interface
specification makes a packet that starts inside a codeword a protocol
error, after which the outputs are undefined until the next reset (Sense
beats and configuration packets). The premises are assertions in the page
store (``late_bank_free``, ``one_read_address``, ``read_after_last_write``
and ``primed_in_codeword``), each seen to fail in the testbench on a bad
copy of the RTL. scripts/page_store_proof.sh proves them under the packet
rule in ``make ci``. The aligner's bench passes its twelve runs with them,
coverage stays at 100% of lines and branches, and the mutants check
catches 29 of 30 and 16 of 20 in control logic (signoff bench, coverage and
mutants on llrc_aligner at 1b611af; run record Aligner mutants, After the
page store change). Its synthesis netlist passes the gate-level runs (48 of
48), and no layout has been made of the new RTL yet.
