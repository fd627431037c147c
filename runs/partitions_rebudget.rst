Partitions on the new RTL and the rebudget
==========================================

Both partitions were built once from the RTL with the fix of design review
R22 and the page store without its unreachable logic, with the budgets of
the one rebudget (design plan, Port budgets) and the views' pin limits. The
builds ran by make in one build folder at commit 346eb7d (the slice's stage
inputs are the same at 41821e2), from synthesis to the final reports and
views, with 6 route threads each. The aligner's clock changes of run record
Aligner clock for the read-buffer inputs came later and are not in this
build.

Results
-------

=====================================  ========================  =========================
figure                                 llrc_slice                llrc_aligner
=====================================  ========================  =========================
cells at synthesis                     20,027                    21,953
placed cells, utilization              24,925, 57.3%             27,507, 56.2%
setup WNS at SS, func, final           +8.5 ps                   -101.7 ps (TNS -1.43 ns)
hold WNS at FF, func, final            +9.1 ps                   -47.1 ps (TNS -18.36 ns)
hold WNS at SS, func, final            +29.7 ps                  -52.9 ps
shift setup at SS, final               +915.4 ps                 +865.9 ps
mean clock latency, SS / FF            225.6 / 132.5 ps          about 455 / 275 ps
detailed route, violations             0                         0
detailed route / ECO stage time        3,548 / 1,793 s           2,914 / 1,813 s
=====================================  ========================  =========================

The slice meets every budget of the rebudget alone, with the one slice
constraint set. Its sign-off run is in the table at the end.

The aligner misses on its read-buffer data inputs only. Every failing setup
path of the final report starts at ``rb_page_data`` and ends on a page input
register, and every failing hold path starts at ``rb_sense_data`` and ends on
a sense input register (``u_packet_rx.pin_data[183]_reg``, -52.9 ps at SS).
Global route stood at -211.4 ps of setup at SS, and the ECO stage traded the
page inputs' hold delay for setup down to -101.7 ps, which left hold short.

Cause
-----

The rebudget gives each data bus its measured top path because its flat path
fails, so the aligner keeps 178.8 ps at SS inside for ``rb_page_data`` and
237.8 ps for ``rb_sense_data``, with minimum budgets of -11 and -24 ps at FF.
The hold need at FF then comes from the clock relation: the budget counts
from the mean arrival taken early while the input register is timed late, 5%
each way on about 275 ps of insertion at FF, the page input registers stood
17 to 31 ps late against the mean, and 8 ps of uncertainty. The page inputs
took two HB4xp67 each to meet FF, at about three times their FF delay at SS.
No delay cell fits a window in which the hold delay at FF needs more than
about a third of the setup room at SS, so the window is closed only by a
shorter or earlier clock at the input registers, or a shorter outside path.
This is the flat miss of make signoff at 2c79358 (-82.3 ps on the page data,
-33.5 ps on the sense data), which the rule of the rebudget puts inside the
aligner.

The clock changes that followed (run record Aligner clock for the
read-buffer inputs) took the aligner's global route to -106.8 ps of setup at
SS with a mean clock of 406.8 ps. They close neither window.

The top on these partitions
---------------------------

The top was built by make from the same folder at commit 41821e2, which adds
the new read-buffer crossing (run record Read-buffer crossing), on the views
of these two partitions with their pin limits. Its repair stages met the pin
limits at most pins, inserting 2,342 buffers at placement (748 slew and 272
capacitance violations found) and 510 after the clock tree. After the tree
438 partition pins still missed their limits:

============================================  =====
pins                                          count
============================================  =====
u_aligner ``rb_page_data`` (25 ps)            384
u_aligner ``rb_sense_data`` (20 ps)           32
slices' ``scan_in`` and ``scan_out``          16
slices' ``slice_id`` (tied)                   3
slices' ``ix_data``                           4
aligner's handshake and ``rb_page_last``      5
============================================  =====

The page data pins lie on the aligner's north edge, where the top has no row
for a buffer, so their crossings stay at 230 to 250 ps of slew. At global
route the top missed setup at SS by 247.6 ps on ``rb_page_data[255]``. The
top's hold repair met the hold constraint that the aligner's view puts on
that pin (244.4 ps after the aligner's clock pin at FF) with four BUFx2 at
the port, each driving part of the crossing at 92 to 161 ps. Global route ended
with 1,310 overflowed gcell edges, against 270 in the crossing's own trial on
the views of 2c79358, which had no pin limits. The top's result therefore
follows the aligner's and the pin buffers, and was not judged further. Its
detailed routing was stopped after 25 minutes, to leave the machine to the
partitions' sign-off runs, so the top was not routed.

Sign-off
--------

The sign-off command ran on both partitions of this build, each in a folder
of its own, with 3 or 4 jobs.

============  ===========================================================================
level         verdict
============  ===========================================================================
llrc_slice    SIGNOFF PASS, 28 checks passed, with ``--record`` (runs/signoff.csv)
llrc_aligner  SIGNOFF FAIL on slack and record, 27 checks passed (mutants, gatesim, DRC,
              LVS and IR among them)
============  ===========================================================================

The aligner's slack items::

  setup/func/SS  -0.10169 ns, rb_page_data[315] to u_page_store.page_in_data[315]_reg/D;
                 22 of 9426 endpoints miss, by 1.435 ns in all
  hold/func/SS   -0.05295 ns, rb_sense_data[183] to u_packet_rx.pin_data[183]_reg/D;
                 562 of 9426 endpoints miss, by 18.71 ns in all
  hold/func/FF   -0.047131 ns, rb_sense_data[183] to u_packet_rx.pin_data[183]_reg/D;
                 566 of 9426 endpoints miss, by 18.36 ns in all

The record item fails because those figures moved from the ones recorded at
2c79358. Both stand in signoff/pending. The slice's first run, without
``--record``, failed on record alone: its wire length, 171,970 um, lay more
than 2% from the 167,110 um recorded at 2c79358. The second run recorded its
figures and passed.

Not run
-------

- The aligner with the clock changes of run record Aligner clock for the
  read-buffer inputs, beyond its global route.
- Flat timing on these partitions, so no budget of the rebudget is confirmed
  yet.
