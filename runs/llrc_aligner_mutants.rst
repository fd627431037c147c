Aligner mutants
===============

The page store no longer holds a word in its write register, and its read
sequencer no longer guards against offsets that change inside a codeword.
That logic is removed at commit 1b611af (design review, Page store logic
that legal traffic never uses), and at that commit the aligner's mutants
check catches 29 of 30 against a bar of 26, and 16 of 20 in control logic
against 14.
The section Before the page store change below is the record of the six
survivors that led to it.

After the page store change
---------------------------

The proof showed that a word in a write register always finds its bank free
in the next cycle, for any input sequence at the page store's ports, so the
hold of the write register (``late_busy``, ``late_free``, the held
``late_set`` and ``late_address`` and the hold term of ``late_valid``) never
acted. Three more pieces acted only after a configuration write inside a
codeword or with a packet right behind a codeword's last beat: the beat-255
conflict guard of the early prime, ``~beat_first`` in ``beat_ready``, and the
final-word flag of the write register (``late_final``). The interface
specification now makes a packet that starts inside a codeword a protocol
error, after which the outputs are undefined until the next reset, so we
removed these too. A page that writes late now counts as ready from its
first late word. The aligner's drain before a packet keeps every read away
from such a page until its word 255 is written. Because of that early
marking, the proof no longer shows the write register's claim for any input
sequence. It assumes the packet rule for all four claims, and whether the
claim still holds without it was not checked.

The premises are four assertions in the page store. They are off until a
reset after the first edge, as in the update route, because gate-level runs
randomize the flops' start.

=====================  ==========================================================
assertion              holds that
=====================  ==========================================================
late_bank_free         a write register's bank is not read in the cycle after
                       the word was taken
one_read_address       a page's address register is not asked for a beat's word
                       and a first window word in one cycle
read_after_last_write  a bank is read only while its page is full, that is
                       after its word 255 is written
primed_in_codeword     the read sequencer is primed at every beat but beat 0
=====================  ==========================================================

scripts/page_store_proof.sh proves the same four expressions on the page
store with the packet rule as an assumption (task claims), and the RTL's
own assertions with them. packet_rule still proves that the aligner keeps
that rule for packets between codewords. Each claim is checked on a bad
input, and the script is now a step of ``make ci``.

Assertions on bad copies
~~~~~~~~~~~~~~~~~~~~~~~~

Each assertion was seen to fail in the testbench on a copy of the RTL in the
build folder, with the fault switched on by a plusarg and
``+verilator+error+limit+4`` so that later failures print too. Line numbers
are those of the copy. With no fault switched on, the same build passed
config (seed 1), reset (seeds 2 and 3 from random starts), workload (from
all ones) and offsets (seed 5 from a random start), with no assertion
failing.

=============  =================================================  ===========
fault          change                                             run
=============  =================================================  ===========
late_hold      ``late_valid <= late_take | late_valid``           offsets
early_ready    ``page_in_final_next`` stuck at 1                  workload
beat_inside    word 256 and above count as inside the page        workload
config_count   the packet receiver counts configuration beats     config
               as sense beats
=============  =================================================  ===========

::

  late_hold     [1229000] %Error: llrc_page_store.sv:412: Assertion failed in llrc_tb.dut.u_aligner.u_page_store.late_bank_free: 'assert' failed.
                ERROR at edge 1441 (offsets): codeword 4 beat 0 cell 0 entry 11: LLR 6, table held -5 at acceptance (edge 1428) and -5 before the transfer
  early_ready   [8000] %Error: llrc_page_store.sv:418: Assertion failed in llrc_tb.dut.u_aligner.u_page_store.read_after_last_write: 'assert' failed.
                [9000] %Error: llrc_page_store.sv:412: Assertion failed in llrc_tb.dut.u_aligner.u_page_store.late_bank_free: 'assert' failed.
  beat_inside   [461000] %Error: llrc_page_store.sv:415: Assertion failed in llrc_tb.dut.u_aligner.u_page_store.one_read_address: 'assert' failed.
  config_count  [8000] %Error: llrc_page_store.sv:421: Assertion failed in llrc_tb.dut.u_aligner.u_page_store.primed_in_codeword: 'assert' failed.

A word held in a write register belongs to a page that is not full, so
late_bank_free cannot fail without read_after_last_write failing in the
same cycle, unless the register is never emptied, as in late_hold.

Runs
~~~~

=========================================  ============================================================
run                                        result
=========================================  ============================================================
scripts/page_store_proof.sh, 26 to 29 s    PASS: claims (14 s) and packet_rule proved; early_ready
                                           fails at late_bank_free's claim in step 4, early_read at
                                           read_after_last_write's in step 3, prime_twice at
                                           one_read_address's in step 3, any_beat at the priming claim
                                           in step 9, packet_anywhere in step 17
the same script on a copy with late_hold   FAIL: claims UNKNOWN (the induction fails at
                                           late_bank_free's claim)
make ci-page_store_proof                   passed, 26 s
signoff bench, llrc_aligner, 1b611af       PASS, 12 of 12 runs, 256 cycles a codeword, update loop 10
signoff coverage, llrc_aligner, 1b611af    PASS, lines 251 of 251, branches 106 of 106
signoff mutants, llrc_aligner, 1b611af     29 of 30 (bar 26) with 1 proved equivalent, control 16 of
                                           20 (bar 14) with 1 proved equivalent; the check failed only
                                           on the pending row, which nothing failed under any more
signoff bench, llrc, 1b611af               PASS, 12 of 12 runs
signoff mutants, llrc_aligner, 7f4a764     PASS, the same verdicts for every mutant, with the pending
                                           row gone (the RTL is that of 1b611af)
make llrc_aligner-synth, c8b8fad           21,941 standard cells and 4,249 flops, area 2,846.6 um2
                                           (22,056, 4,250 and 2,854.2 um2 in make signoff at 2c79358)
signoff gatesim, llrc_aligner, c8b8fad     ERROR: the synthesis netlist passes all 12 runs from three
                                           random starts and from all ones (48 of 48); the final
                                           netlist does not exist, as the new RTL has no layout
=========================================  ============================================================

The bench runs took 44.2 s of simulation in all at the aligner and 46.2 s
at the top, over the 40 s that the bench aims at, against 35.6 s in make
signoff at 2c79358. The cycles are unchanged, and the machine was running
other builds. Under the same load page_gaps alone took 6.9 s on the new
build and 8.3 s on the build of make signoff at 2c79358.

=======================================  ====================  =================
figure                                   make signoff 2c79358  1b611af
=======================================  ====================  =================
mutants caught, all                      24 of 30              29 of 30
mutants caught, control logic            16 of 20              16 of 20
lines / branches covered                 252 / 112             251 / 106
page_store_proof.sh                      37 s, not in CI       26 to 29 s, in CI
=======================================  ====================  =================

Survivors of the new draw
~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 23, ``page_in_final`` stuck at 1, was proved equivalent by the
mutants check itself. Once the write register has no final-word flag, the
input register's held flag only matters while its set is full, when the
page is ready anyway. The register stays, as it is outside this change.

======  =====================================================  ========
number  change                                                 draw
======  =====================================================  ========
5       reset term of page 4's neighbor clock gate stuck at 1  all
91      ``ix_last`` without reset                              control
92, 93  ``~in_busy`` stuck at 1 in ``direct_write``            control
95      enable of page 2's set 0 bank stuck at 1               control
======  =====================================================  ========

- 5 keeps page 4's neighbor register loading in every cycle. The index
  register loads only on a beat, one cycle after the neighbor register took
  that beat's word in both designs, on a configuration beat, which it takes
  from the configuration data, or in reset, when its clock gate is held
  open. The mutant therefore shows only after a reset of a single edge
  at the aligner, when the index register takes an index formed from the
  neighbor register's older contents and holds it, with ``ix_valid`` low,
  until the first beat. The RTL does not hold ``ix_data`` through a reset,
  since reset opens that clock gate and loads whatever the shift stage
  forms, so the interface specification gives no value for ``ix_data``
  there and no check at the port can tell the two designs apart. The
  slices use ``ix_data`` only with ``ix_valid``.
- 91 differs in the cycle after a reset of a single edge, with ``ix_valid``
  low. ``ix_last`` is not defined while ``ix_valid`` is low: the RTL passes
  beat 255's flag down the pipeline whether or not a beat moves, so it is
  high between beats at the end of every codeword that waits.
- 92 and 93 write the input register's word into a bank that is being read,
  at the read's address. That happens only at a set's release, when the
  first word of the next fill meets the read for beat 255. The memory
  returns the old word to the read, and the fill overwrites the address
  later, since the beat-255 read is at word 252 or above. A reset before
  then restarts the set from its beat 0.
- 95 enables a bank in cycles with neither read nor write. The bank then
  reads, and the word register ignores the result, because its clock gate
  opens only for a read of that bank.

None of these has a port test that can catch it, and the mutants check
meets both bars with them, so signoff/pending has no row for them (sign-off
rejects a row under which nothing fails).

Not checked
~~~~~~~~~~~

- No gate-level run on a final netlist. The RTL change needs a new aligner
  layout, and the layout of make signoff at 2c79358 predates it. The
  assertions lie in the page store and drop out with it in the aligner's
  netlists, as ``port_gates_equal`` and the ring's write-buffer assertion
  do in theirs. In the slice's and the top's gate-level runs the aligner is
  compiled from RTL with randomized flops, which the runs from random
  starts above stand for. Those two gate-level checks were not run.
- The aligner's full sign-off, its layout and the top's levels check were
  not rerun. The SLVT share at synthesis rose from 15.2% to 17.4% (limit
  25%, judged on the final layout).
- The two proofs still meet at the page store's ports by name, and neither
  covers the banks or the data.
- Survivors 5, 91, 92, 93 and 95 rest on reading the RTL, not on a proof.

Before the page store change
----------------------------

This is the record as it stood at make signoff at 2c79358, on the RTL
before commit 1b611af. Its proof tasks write_path, between_codewords and
all_ready have since given way to those above.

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
~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~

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
~~~~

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
~~~~~~~~~~~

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
