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
slice 8     the odd ring macro's enable stuck at 1                    not analyzed; the macro is then read in every cycle
                                                                      it is not written
slice 102   bit 1 of the generation's increment stuck at 1            reachable in principle; see below
(control)
top 10      bit 4 of ``llr_sum_less`` stuck at 0 in ``llr_ok``        unreachable; see below
==========  ========================================================  =====================================================

With slice 102 the generation runs 0, 3, 2, 3, 2 after reset. Every advance
still changes the value, so an event of the codeword just before a packet is
dropped as before. The mutant shows only when a return two generations old
is still outstanding: two packets with ``COUNT`` writes between three
codewords while the first one's return is held back, after which that
return's events must be dropped. The bench has no such run yet. It is the
better test this survivor needs.

Top 10 changes ``llr_ok`` only when ``llr_sum_less`` is 16, that is when the
aligner would hold 17 LLR credits. It holds at most 16, the depth of each
slice's output queue, and gets one back only for a beat that it issued, so
the mutant changes no output. This was read from the RTL, not proved.
