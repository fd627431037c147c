Trial netlist: synthesis and placement at every level
======================================================

These runs took the full RTL (TABLE_ENTRIES = 64) through synthesis, the
floorplan, the power grid, the scan flop swap and timing-driven placement at
every level, with `make llrc_slice-place`, `make llrc_aligner-place` and
`make llrc-place` at commit 2b72b44. Timing is at SS (0.63 V, 100 C) with
888.8 ps, 27 ps setup uncertainty, 5% derates on cells and nets, the scan
flops and clock gates in, and ideal clocks. The top was placed against the
partitions' placed views, which have no clock tree yet, so its figures are
estimates.

Synthesis
---------

==============  ======  ======  =============  ===========
level           cells   flops   cell area um2  SLVT share
==============  ======  ======  =============  ===========
llrc_slice      20,087  3,837   2,998.9        6.0%
llrc_aligner    22,056  4,250   3,164.0        15.2%
llrc (own)      7,891   3,776   1,478.7        5.5%
==============  ======  ======  =============  ===========

The slice at 32 and 128 entries gave 13,603 and 32,794 cells (`make
sizing`), so 64 entries, nearest the planned 20,000, stay.

Placement
---------

==============  ======================  ===========  ========  ========  ===========
level           die (um)                utilization  WNS (ps)  TNS (ps)  SLVT share
==============  ======================  ===========  ========  ========  ===========
llrc_slice      87.318 x 133.920        54.0 / 57.2  0         0         3.9%
llrc_aligner    191.808 x 118.800       54.0 / 56.2  -8.9      -11.2     10.4%
llrc            L in 376.272 x 267.840  not judged   +14.4     0         3.4%
==============  ======================  ===========  ========  ========  ===========

Utilization is given at the floorplan and after placement. Every level is
within the target of -44 ps (5% of the period).

The worst paths, from each level's place report::

  llrc_slice, worst register to register (the table lookup):
     110.3    9  ix_data_q[49]_reg/QN -> u_queue.lookup_beat[50]_reg/D
  llrc_slice, worst count update (R10):
     149      11 u_bank.pick_select[9]_reg -> u_bank.g_entry[6].entry_zeros[13]_reg
  llrc_aligner:
      -8.9    9  rb_page_valid -> rb_page_ready_reg/D
      -2.3    8  rb_page_valid -> u_page_store.accept_count[7]_reg/D
     204.8    8  u_page_store.read_select_reg/QN -> u_page_store.beat_word[4][8]_reg/D
  llrc:
      14.36      rb_page_valid (445 ps outside) -> input4238/Y -> u_aligner/rb_page_valid

The aligner's two negative paths run from the `rb_page_valid` pin through the
page store's ready and accept decision (9 logic levels) to the ready register.
They are within the target, so the RTL was left as it is. The count update,
which R10 gave its own pick cycle, has 149 ps of slack.

Not checked in these runs: clock trees, hold, routing, and the scan chains,
which were not stitched (each scan input was tied low through its own tie
cell, about 15% of the placed cells).
