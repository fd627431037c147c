Mutants on the new RTL
======================

The RTL changed twice this round: the broadcast generation fix of design
review R22 (slice, top) and the page store without its unreachable logic
(aligner). The sign-off command drew its mutants afresh at every level, the
same way as before, in ``make ci`` on a clean clone of commit eb2252f
(``signoff run --only lock,design,bench,mutants``, and coverage at the top).

============  ==============  =================  ==========================
level         all (bar 85%)   control (bar 70%)  coverage, lines / branches
============  ==============  =================  ==========================
llrc_slice    29 of 30        19 of 20
llrc_aligner  29 of 30        16 of 20
llrc          29 of 30        20 of 20           670 of 670 / 258 of 258
============  ==============  =================  ==========================

Every level passes its bars. The aligner's survivors and the arguments for
them are in run record Aligner mutants, After the page store change. The
others are below. The sign-off command takes no pending row for a check that
passes, so these stand here only.

==========  ========================================================  =====================================================
mutant      change                                                    status
==========  ========================================================  =====================================================
slice 8     the odd ring macro's enable stuck at 1                    no top output changes; see Slice 8 below
slice 102   bit 1 of the generation's increment stuck at 1            caught by the generation run since 811aa81; see
(control)                                                             Slice 102 below
top 10      bit 4 of ``llr_sum_less`` stuck at 0 in ``llr_ok``        unreachable; see below
==========  ========================================================  =====================================================

Top 10 changes ``llr_ok`` only when ``llr_sum_less`` is 16, that is when the
aligner would hold 17 LLR credits. It holds at most 16, the depth of each
slice's output queue, and gets one back only for a beat that it issued, so
the mutant changes no output. This was read from the RTL, not proved.

Slice 102
---------

With slice 102 the generation runs 0, 3, 2, 3, 2 after reset. Every advance
still changes the value, so an event of the codeword just before a packet is
dropped as before. Two advances after the first it comes back to 3, so the
events of a codeword read after the first advance count again if its return
is still outstanding after two more. A codeword read straight after reset
has generation 0, which the mutant never takes again, so the run needs one
advance ahead of the held codeword.

The generation run has a fifth segment for this (commit 811aa81). After a
codeword whose return is taken, a packet sets every count to zero and
advances the generation to 1. Codeword A follows, then a packet with one
``COUNT`` write (generation 2), codeword B and another packet with one
``COUNT`` write (generation 3). The decoder holds A's return back until the
hold of that last packet has ended, and returns A and then B. A and B are
the ring's two codewords and every return follows its last LLR beat in
codeword order, as the interface specification allows (Corrected bits,
Update loop: Generation). The segment ends with the usual probe, which must
find every entry at the LLR of zero counts, since the events of A and B are
dropped. Two checks are new in the bench. One fails the run if no event two
or more generations old was picked. The other fails it if the mirror's
generation comes back to that of a codeword whose return is outstanding,
which the interface specification rules out.

We built the bench with Verilator 5.046 outside the sign-off command, on
the RTL and on a copy in the build folder with the mutation made by hand
(``generation <= (generation + 1'b1) | 2'b10``), and on two bad copies of
the bench. Each ran with ``+test=generation``.

==============================  ==========================================  ============
build                           generation run                              verdict
==============================  ==========================================  ============
RTL                             1024 events dropped two generations old,    BENCH PASS
                                every probe matches
mutant 102 by hand              segments 0 to 3 pass, the new segment's     BENCH FAIL
                                probe finds 204 of 256 entries away from
                                the counts
bench without the held return   no event two generations old picked         BENCH FAIL
mirror generation of 1 bit      generation 1 again while codeword 1 of      BENCH FAIL
                                that generation is outstanding
==============================  ==========================================  ============

The four earlier segments pass on the mutant, which is why it survived.

Slice 8
-------

The mutant reads the odd ring macro at ``write_pointer[7:1]`` in every cycle
that has no due read or write. Writes, their addresses and data are as
before, so the memory holds the same words, and only ``rd_out`` differs
between due accesses. Its one load is ``held_word`` of that macro, whose
clock gate opens for three reasons.

==========================  ==========================================================
gate opens                  what ``held_word`` takes
==========================  ==========================================================
a due odd read at edge N    at edge N+1 the word read at N, the same with the mutant
reset low                   ``rd_out`` as it stands, which the mutant has refreshed
``scan_en`` high            ``rd_out`` in every cycle
==========================  ==========================================================

The sampler uses ``odd_index`` and ``odd_gen`` for an event only in a cycle
with ``beat_valid`` and ``beat_odd`` high, and such a cycle always follows
the edge that captured a due read of the odd macro. So ``ev_valid``, the
credits and the rotating start are unchanged, and every event sent carries
the same entry, bit and generation. What can differ is ``ev_entry``,
``ev_bit`` and ``ev_gen`` while ``ev_valid`` is low and ``beat_odd`` is
high, from a reset or a time with ``scan_en`` high until the next due read
of the odd macro. ``beat_odd`` is not reset, and it follows the read pointer
two edges late. The update route registers these fields with no valid, but
the count bank writes an event into its queue only under ``ev_in_valid``. No
top output can change, so no bench from the ports can catch slice 8. At the
slice's own ports the mutant is seen only in these fields while ``ev_valid``
is low, which the interface specification does not define (Partition
interfaces). We take that to be why the sign-off command neither proved it
nor set it aside as a read that no output uses. This was read from the RTL,
not proved. The RTL is unchanged.

Sign-off runs on 811aa81
------------------------

Each run had its own output folder, with ``-j 3``. The draw is the sign-off
command's own, as before.

============  ====================  ==============  =============================  ==============
level         checks                bench           mutants, all / control         time
============  ====================  ==============  =============================  ==============
llrc_slice    bench, mutants        PASS, 12 of 12  29 of 30 / 20 of 20            1039 s, 1112 s
llrc          bench                 PASS, 12 of 12  not run                        568 s
llrc_aligner  bench                 PASS, 12 of 12  not run                        584 s
============  ====================  ==============  =============================  ==============

At the slice, mutant 102 is caught by the generation run and slice 8 is the
one survivor. One control mutant was proved equivalent and replaced. The
twelve runs took 37.6 s in all at the slice, 34.9 s at the top and 38.1 s at
the aligner, under the 40 s asked. The generation run took 3.5, 2.8 and 3.1
s. The machine was loaded by other jobs meanwhile. The figures are
unchanged, 256 cycles per codeword, an update loop of 10 cycles and a
decoder allowance of 238.

The longest hold after a packet with a ``COUNT`` write in the generation run
is now 9 cycles, against 5 before. HOLD_SLICE is 9, so the bench's hold
check still passes, with no margin. A scratch build that printed every such
hold shows 9 cycles for both new single-write packets and 5 for every other.
These two go in straight behind a codeword's last sense beat with the next
page set already sent. Every other run whose holds are checked has 5 cycles
at most. We did not look for the cause in the RTL.

Not run
~~~~~~~

- Coverage, gatesim and every layout check on 811aa81. The mutants were run
  at the slice only. The top's and the aligner's mutants were not rerun.
- The failing runs above are scratch Verilator builds, not sign-off runs.
- After the sign-off runs, a comment in the held-return segment of the
  bench was corrected. The bench's code is unchanged.
- The cause of the 9-cycle holds in the RTL.
- The argument for slice 8 is not a proof, and no test at the slice's ports
  looks at ``ev_entry`` while ``ev_valid`` is low.
