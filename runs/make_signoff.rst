make signoff at commit 07264c3
==============================

Run
---

`make signoff` from a clean checkout of commit 07264c3, an empty build folder
and an empty HOME, on a machine of 15 cores (route threads 8). Slice and
aligner were built side by side to GDS and views (stage times 86 and 75
minutes), then signed off side by side (`signoff run ... -j 4`) while the top
was built on their views. The excerpts below are the verdict lines of the two
partitions' sign-off logs, long lines cut or wrapped; the top's ECO round, sign-off, the own scripts and
the floorplan check had not ended when they were committed.

.. image:: llrc_aligner.png

The aligner of this run, drawn from its GDS by the flow's layout_image.py
(klayout): the twelve page banks in two rows of three pairs, the page pins
on the north edge over the pair channels, the logic along the south strip.

llrc_slice
----------

::

  PASS  slack        36 of 36 items passed, 680 s
  PASS  clocks       10 of 10 items passed, 2798 s
  PASS  ir           2 of 2 items passed, 3439 s
  FAIL  gatesim      0 of 24 items passed, 3515 s
          fail synth/test=workload: fails from seed1, seed2, seed3: %Error: llrc_update_route.sv:95:
          Assertion failed in llrc_tb.dut.u_update_route.free_counts_equal
  PASS  drc          3 of 3 items passed, 3582 s
  FAIL  record       15 of 17 items passed, 0 s
          fail exceptions: 1, recorded as 2 (within 0.02)
          fail timed_endpoints: 20022, recorded as 16142 (within 323)
  SIGNOFF FAIL llrc_slice (not signed off): 26 passed; failed: gatesim, record

Figures: setup +16.2 ps at SS, hold +9.3 ps at FF, port skew 14.5 ps, IR
0.231%, power 20.11 mW.

llrc_aligner
------------

::

  FAIL  electrical   13 of 14 items passed, 204 s
          fail pending/slew/*: nothing fails under the pending row llrc_aligner:electrical:slew/*: remove the row
  FAIL  slack        35 of 38 items passed, 205 s
          fail pending/output_setup/*: nothing fails under the pending row ...: remove the row
          fail pending/hold/*: nothing fails under the pending row llrc_aligner:slack:hold/*: remove the row
          fail setup/func/SS: -0.020167 ns (at least 0), rb_page_valid to u_page_store.page_in_valid_reg/D;
          23 of 9428 endpoints miss, by 0.1386 ns in all
  FAIL  clocks       10 of 11 items passed, 2351 s
          fail pending/port_skew/*: nothing fails under the pending row llrc_aligner:clocks:port_skew/*: remove the row
  PASS  ir           2 of 2 items passed, 3520 s
  FAIL  gatesim      0 of 24 items passed, 3576 s
  PASS  drc          3 of 3 items passed, 3712 s
  OPEN  mutants      1 of 2 items passed, 3944 s
  FAIL  record       5 of 11 items passed, 0 s
  SIGNOFF FAIL llrc_aligner (not signed off): 22 passed; failed: gatesim, slack, clocks, electrical, record; open: mutants

Figures: setup -20.2 ps at SS, hold +9.1 ps at FF, port skew 19.5 ps (bar
44.4), IR 0.242%, power 76.08 mW.

What followed
-------------

The four pending rows that nothing failed under and the gatesim assertion
were handled at commit 8ff012b; the setup miss led to the sized hold delay
(run record Aligner floorplan, Sized hold delay at the page inputs).
