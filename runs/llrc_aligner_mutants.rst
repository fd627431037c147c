Aligner mutants
===============

The mutants check at the aligner level catches 24 of 30 mutants, against a
bar of 26. We worked through the six survivors against the RTL and the
interface specification to find port traffic that reaches each one. None
exists. Two act only in a state that the page store never enters under any
input, two only after a configuration write inside a codeword, which the
specification forbids, one only if a packet followed the last beat of a
codeword within a cycle or two, which the aligner's drain before a packet
rules out, and one changes ``ix_data`` only while ``ix_valid`` is low. All
but the last are proved on the page store. No bench run was added, because
a run that passes on the RTL cannot fail on any of them. The check stays
open in signoff/pending.

Survivors
---------

Numbers are those of the check's draw (mutants.csv).

======  ===================================================  =================================  =======================================
number  change                                               acts only when                     evidence
======  ===================================================  =================================  =======================================
5       reset term of page 4's neighbor clock gate stuck     reset, on ``ix_data`` while        reading of the RTL
        at 1                                                 ``ix_valid`` is low
10      hold value of ``late_address`` bit 1 stuck at 1      a word stays in a write register   proof, write_path
                                                             for a second cycle
23      hold term of page 2's ``late_valid`` removed         the same                           proof, write_path
20      beat-255 conflict guard of the early prime removed   offsets change inside a codeword   proof, between_codewords
22      ``~beat_first`` in ``beat_ready`` stuck at 0         a configuration write inside a     proof, between_codewords; fails in 9
                                                             codeword                           cycles without that rule (any_beat)
26      ``page_in_final`` register stuck at 1                a page that writes through its     proof, between_codewords
                                                             write register is read in mid
                                                             fill, which needs a packet right
                                                             behind a codeword's last beat
======  ===================================================  =================================  =======================================

Write registers never wait
--------------------------

A word goes into its page's write register when its bank is read in the cycle
the word is due, and it stays for a second cycle only if the bank is read
again (``late_busy``). That never happens. A bank is read only if its page
was marked ready in the cycle before, and a page is ready only when it is
full or its word 255 is in the input or write register. A word of a set in
the write register means that the page is not yet full, so the read needs
word 255 in a register one cycle earlier. That word would have been written
then, unless its own bank was being read, which needs word 255 a cycle
earlier again. Going back, the chain ends at the set's release by the read
for beat 255, after which the set is not read before the next codeword on
it, 256 beats later.

Every word in a write register is therefore written in the next cycle, the
input register is never held up by the write registers (``late_free`` is
always high), and the held ``late_address`` and the hold term of
``late_valid`` are never used. Mutants 10 and 23 cannot change an output, and
neither can the ``late_busy`` term itself.

Packets between codewords
-------------------------

The read sequencer sets ``beat_word`` from the offsets at the first read of a
codeword and steps it once a beat, so at beat 255 it reads word
``(o >> 6) + 256``, which is inside the page only for ``o >> 6`` of -1 or
less. The next codeword's first window word is inside only for ``o >> 6`` of
0 or more. Both cannot hold for one page unless the offsets changed after the
first read, and ``primed`` stays high from beat 0 to beat 255 unless a
configuration write clears it. A packet starts between codewords, and its
first beat is issued only after the sense beats ahead have left the shift
stage, so its write lands at least six cycles after the last beat's issue and
before the next codeword's first read. The conflict guard (mutant 20) and
``~beat_first`` (mutant 22) therefore never decide anything. A packet cut
short by a sense beat still starts between codewords and is no exception.

Page ready in mid fill
----------------------

Mutant 26 sets the final-word flag of every word that passes through a write
register, so a page that writes one cycle late counts as ready during the
whole fill. The input register's flag is also held at 1 while
``rb_page_ready`` is low, but a word stays unpopped only while its set is
full, when the page is ready anyway.

A page writes through its write register during a fill only if the fill
started at its set's release, with the page's bank read for beat 255, or if
it runs on without a gap from the fill before, in which the page also wrote
late, and only until the words first pause. Call F the cycle in which the
fill's word 0 leaves the input register. Word 254 leaves the write register
at F + 255 and word 255 at F + 256, so the early marking matters only for a
read decision up to F + 255.

- Fill started at the release. The codeword on the other set starts at F
  or later, so its beat 255, which may read this set's first window words
  for the early prime, comes at F + 255 at the earliest, and the codeword on
  this set starts at F + 256. At F + 255 a late page is a first window word
  only if the offsets changed since the release, and the packet that changed
  them delays that beat 255 by at least seven cycles.
- Fill run on from the fill before. The codeword on the other set needs the
  same page of its own set, which is ready only from F. If the page is one
  of its first window words, its first read waits for F and its beat 255
  comes at F + 256 or later. Otherwise the early prime does not read the
  page, and with unchanged offsets every beat of this set's codeword that
  needs the page comes at least 256 beats after the other codeword's first
  beat that needed it, at F + 256 or later. A packet between the two
  codewords that changes the offsets is issued only after the last beat has
  left the shift stage, which puts the next first read at least seven cycles
  after beat 255, at F + 259 or later.

The early marking is therefore never consulted. The proof checks exactly
this, comparing every read decision with the one the marking would give,
under the rule that a configuration write comes at beat count 0 and at least
six cycles after the last issue. Both parts of the rule are needed: the
first is the specification's, the second is the aligner's own wait for its
pipeline to drain before a packet.

Runs
----

=====================================  ==============================================================
run                                    result
=====================================  ==============================================================
scripts/page_store_proof.sh, 37 s      PASS: write_path, between_codewords and packet_rule proved;
                                       early_ready, any_beat, all_ready and packet_anywhere fail at
                                       their claims as they must
bench with a monitor, twelve runs      all pass; no write register read again, no guard or unprimed
                                       beat, no read decision changed by mutant 26's ready (11,083
                                       cycles with a late page in mid fill)
bench with a monitor, 120 seeded runs  the same, all passing: random, page_gaps, reset and offsets
                                       with seeds 2 to 31 (278,314 cycles with a late page in mid
                                       fill)
signoff mutants, -j 4, 627 s           24 of 30 (bar 26) and control 16 of 20 (bar 14), the same
                                       survivors as before, at commit 9e5a8a5, whose RTL and bench
                                       the later commits leave unchanged
=====================================  ==============================================================

The proofs take the page store alone, with its banks cut out and its clock
gates as plain clocks. The beat flags come from a count of issued beats, as
in the packet receiver, and every other input is free. write_path proves
that no write register is read again (survivors 10 and 23) for any input
sequence. between_codewords proves the two sequencer claims (survivors 20
and 22) and the comparison for survivor 26 when a configuration write comes
only at beat count 0 and at least six cycles after the last issue. Each
claim is checked on a bad input too: the write-path claim fails on a page
store whose pages count as ready with any word of the set in (early_ready),
the priming claim fails within nine cycles once a write may come inside a
codeword (any_beat), and the comparison fails at once against a model that
marks every page ready (all_ready). The induction needs 34 helper
assertions on the order of page sets and codewords, the words in flight and
the read addresses, which are proved with the claims.

packet_rule proves that the whole aligner, with its banks cut out, gives
the page store what that environment assumes, whenever a packet starts
between codewords at the ports: the beat flags follow a count of issued
beats, a configuration write comes at beat count 0 and at least six cycles
after the last issue, and the offsets change only in the cycle after a
write or a reset. Without the packet rule the first claim fails after 17
cycles (packet_anywhere).

The monitor runs were made on a copy of the bench with a bound monitor in
the page store, outside the repository, because the bench does not reach
inside the design.

Not checked
-----------

- The two proofs meet at the page store's ports by name. That the page
  store in the aligner is driven by the signals that packet_rule checks
  was read, not proved, and neither proof covers the banks or the data.
- Survivor 5 rests on reading the index former, the top's index stage and
  the slice: ``ix_data`` is loaded in reset and on each valid beat, and the
  slices use it only with ``ix_valid``.
- The control draw's survivors (91, 92, 93 and 96; the control bar is met
  at 16 of 20) were read but not proved. 92 and 93 write the bank at the
  address it reads for beat 255, which the memory model answers with the old
  word and the next fill overwrites, 96 reads a bank while idle, and 91 is
  ``ix_last`` without reset, again seen only while ``ix_valid`` is low.
- ``scripts/page_store_proof.sh`` is not part of ``make ci``.
