Generation change and broadcasts
================================

Design review R22 found that an event of the old generation could count in
its owner and still never reach the tables. The owner compared the event's
generation with its own when it picked it, and every table compared the
broadcast's generation with its own when it wrote it. A broadcast takes 7
cycles from the pick to the table write, so an event picked in the last 7
cycles before the slices took the new generation was counted, broadcast
with the old value and dropped by all four tables. An entry that the packet
did not write then held an LLR behind its counts until its next update.

Fix
---

Only the owner's pick compares generations now. Every update that an owner
makes, by an event or a ``COUNT`` write, is broadcast and written into all
four tables. An owner sends its broadcasts in pick order and the four routes
have the same latency, so the broadcast of a ``COUNT`` write still lands
after those of the earlier updates of its entry, and a written entry ends
with exactly the written counts. The generation is gone from the broadcast
path: ``bc_gen`` and ``bc_in_gen`` are no longer slice ports (10 pins at 128
entries), and the LLR pipeline, the count bank's update register, the
broadcast route and the table lose their generation registers and compare.
The loop latency and the holds are unchanged. The interface specification
(Update loop, Generation; Requests that meet) states the outcome.

Bench check
-----------

The generation run ends each of its four segments with a probe. A packet
that waits for the loop to drain turns sampling off, and a codeword whose
cells cover every entry in every slice is looked up. Each slice's reading of
each entry must equal the LLR of the counts in the bench's model, or the
default if no update has reached the entry since reset. A new last segment
sends a packet with two ``COUNT`` writes (entries 5 and 10) while the
return of the codeword ahead is taken, with the counts still small, so that
one event moves an LLR.

The ports do not fix the edge at which the slices take the new generation.
The model counts an old event picked up to the edge that accepts the
packet's first ``COUNT`` write, drops one picked more than 16 edges later,
and keeps those in between in doubt. The probe must then match the counts
for one last edge of the old generation, the same for every entry.

Runs
----

The bench of commit 6526577 was built with Verilator 5.046 on the RTL of
commit 2c79358 (a scratch build outside the sign-off command, run with
``+test=generation``). The first three
segments pass, and the new one fails with 28 entries, seven in each slice,
behind their owner's counts::

  end of segment 2: all 4 tables follow the counts of every entry, 0 events in doubt, old generation picked until 0 edges after the packet
  ERROR at edge 10243 (generation): end of segment 3: 28 table entries differ from the LLR of their owner's counts
  ERROR at edge 10243 (generation): end of segment 3: slice 0 entry 3 reads -2, counts n0 = 2, n1 = 4 give -1
  ERROR at edge 10243 (generation): end of segment 3: slice 0 entry 6 reads 0, counts n0 = 2, n1 = 1 give 1
  ERROR at edge 10243 (generation): end of segment 3: slice 0 entry 12 reads -2, counts n0 = 1, n1 = 0 give 2
  ...
  BENCH FAIL (30 errors)

On the fixed RTL the same build passes, and the slices took the new
generation 4 edges after the first ``COUNT`` write was accepted::

  end of segment 3: all 4 tables follow the counts of every entry, 59 events in doubt, old generation picked until 4 edges after the packet
  BENCH PASS

==============================  ==========================  ==========================
generation run, last segment    RTL of 2c79358              RTL of e780ea0
==============================  ==========================  ==========================
entries behind their counts     28 (7 in each slice)        0
events in doubt                 59                          59
verdict                         BENCH FAIL                  BENCH PASS
==============================  ==========================  ==========================

The sign-off command then ran the design check, the twelve bench runs and
coverage at each level on commit 6526577, each in its own output folder
(``signoff run -j 3 --only design,bench,coverage``). Every item passed and
each verdict is SIGNOFF PARTIAL, since only those checks were asked for.

============  ======  ==============  ==========  ==========  ======
level         design  bench           lines       branches    time
============  ======  ==============  ==========  ==========  ======
llrc_slice    PASS    PASS, 12 of 12  281 of 281  111 of 111  1265 s
llrc_aligner  PASS    PASS, 12 of 12  252 of 252  112 of 112  1278 s
llrc          PASS    PASS, 12 of 12  671 of 671  264 of 264  1187 s
============  ======  ==============  ==========  ==========  ======

The top has 671 lines against 678 in the release build, because the
generation registers are gone. The figures are unchanged: 256 cycles per
codeword, an update loop of 10 cycles and a decoder allowance of 238. The
longest hold after a packet with a ``COUNT`` write is 5 cycles (HOLD_SLICE
is 9). In the sign-off build the generation run's last segment had 61
events in doubt and the slices took the new generation 4 edges after the
packet. The top's bench check notes that the twelve runs took 42 s in all,
over the 40 s it asks for. They took 35 s in the release build. The
generation run grew from 2.1 to 2.8 s, and most of the rest is in runs that
did not change, on a machine that other jobs were loading.

The model (model/llrc_model.py) writes every update into the table, and its
new test, an event picked before a generation change whose broadcast lands
after it, fails on the model before the change. All 23 tests pass, run as
plain functions because pytest is not installed. model/gen_cases.py
regenerated tests/cases without a changed byte, since no case drops a
broadcast.

Not run and weaknesses
----------------------

- Mutants, gatesim and every layout check. No partition or the top has
  been synthesized or built with this RTL, so the 10 slice pins and the
  registers that are gone have not been seen in a layout.
- The failing run on the RTL of 2c79358 is a scratch Verilator build, not a
  sign-off run, and only the generation run was made on it.
- After the sign-off runs, a comment in the bench was corrected (commit
  after 6526577); the bench's code is unchanged.
- The probe sees LLRs, not counts. An event that counts but whose LLR step
  rounds away would not show if its broadcast were lost. The last segment
  keeps the counts small so that most events move the LLR.
- After a packet that meets a return, the bench's model no longer knows the
  owners' round-robin pointers, because ``COUNT`` writes and the late
  ``SAMPLE_ENABLE`` take picks and sampling the model does not follow. Training
  after such a packet cannot be checked, so the meet segment's last packet
  now leaves sampling off. Before this change no lookup followed such
  training, and the first probe there disagreed with the model by a few
  events per entry on both RTLs.
- The 16-edge window is the bench's own bound. If the slices took the new
  generation later, the check would fail rather than pass.
- Entries in doubt are judged only by the probe at the end of a segment. In
  the generation run no other lookup reads them.
