Flat timing across the levels
=============================

``scripts/flat_timing.sh`` timed the top flat with every partition in place,
in both modes at SS and FF, with the one slice constraint set in all four
slice contexts (u_slice0 to u_slice3) and the aligner's in u_aligner. The
partitions are their sign-off netlists with their sign-off SPEF (slice flow
d88de73, aligner flow 33ad4f8). The top was not yet routed, so it is its
global-route database of commit 40882a4 with the router's parasitic
estimate, written by ``estimate_parasitics -global_routing -spef_file``
(``NETLIST_llrc`` and ``SPEF_DIR_llrc``). Clocks are propagated. The run took
89 s of sta for the four sessions.

===========  =========  ==========  =========  ==========  =======
mode corner  setup WNS  setup TNS   hold WNS   hold TNS    skew
===========  =========  ==========  =========  ==========  =======
func SS      -142.6 ps  -13416.4    +5.1 ps    0.0         45.0 ps
func FF      -11.4 ps   -11.4       -33.8 ps   -6754.3     68.0 ps
shift SS     +2397.3    0.0         +5.1 ps    0.0         45.0 ps
shift FF     +2544.8    0.0         -33.8 ps   -6754.3     68.0 ps
===========  =========  ==========  =========  ==========  =======

Skew is the spread of the levels' mean register arrivals:

=========  =================  =================
level      SS, mean (range)   FF, mean (range)
=========  =================  =================
top        720 (697 to 750)   425 (404 to 449)
u_aligner  765 (712 to 842)   493 (434 to 564)
u_slice0   739 (725 to 752)   434 (421 to 447)
u_slice1   743 (729 to 756)   433 (420 to 447)
u_slice2   727 (713 to 741)   435 (422 to 449)
u_slice3   743 (729 to 756)   440 (427 to 454)
=========  =================  =================

The slices lie within 16 ps of each other and of the top's mean. The aligner
is 45 ps late at SS and 68 ps at FF, the plan's aim being 30 ps, and its own
registers spread over 130 ps, the late routed clock of its read-buffer input
registers (Aligner route). The worst setup path runs from the aligner's
``rb_page_ready`` register to the pin, and the worst hold paths are the
read-buffer inputs into the same late registers.

Against the budgets
-------------------

The summary also gives, for every context, the outside's worst slack against
the partition's own budget (69 misses in all):

===========  ====================================  ==================  ==========
context      port, check                           outside slack       flat slack
===========  ====================================  ==================  ==========
u_aligner    rb_page_data, setup in (func SS)      -232.9 ps           -142.6 ps
u_aligner    rb_page_valid, hold in (func FF)      -67.1 ps            -33.6 ps
u_slice0     free_count, setup out (func SS)       -152.3 ps           +12.8 ps
u_slice0-3   scan_in, setup in (func SS)           -144.8 to -206.4    -36.7 to +16.6
u_slice2-3   scan_out, setup out (shift SS)        -200.3 to -258.0    +2519.5
u_slice0-3   llr_data, hold out (func SS)          -8.4 to -26.8 ps    +5.1 to +21.2
===========  ====================================  ==================  ==========

Three kinds stand out. The slices' ``free_count`` leaves its register with
165 ps to spare inside the slice while the top's minimum of the four counts
and its wire to the aligner take 152 ps more than their share. The scan ports
meet the 5 ns shift period with 2.5 ns to spare but miss their budgets,
because the top's chain links between levels are long unbuffered wires in the
estimate. The aligner's ``rb_`` misses come from its own late clock, not from
the split of the period.

On extracted parasitics
-----------------------

The run was repeated with ``make own-flat_timing`` once the top was routed
(commit f05b685), on the final netlists and SPEF of three sign-off runs: the
slice of flow d88de73, the aligner of flow 33ad4f8, and the top of commit
49c47f0 built on those two. Sessions took 85 s in all::

  mode   corner setup WNS  setup TNS  hold WNS   hold TNS   skew ps
  func   SS        -144.8    -8270.4      -7.7     -108.0      57.1
  func   FF          -9.1       -9.1     -48.4    -7654.4      82.2
  shift  SS        2384.8        0.0      -7.7     -108.0      57.1
  shift  FF        2547.1        0.0     -48.4    -7654.4      82.2

  flat_timing: FAIL setup -144.8 ps, hold -48.4 ps, skew 57.1 ps in func
  57.1 ps in shift; ... 59 budget misses, worst -281.8 ps for u_slice3
  setup in at scan_in[0] in shift SS

===========  =====================================  ===================  ===================
context      flat slack through the ports            setup (func SS)      hold
===========  =====================================  ===================  ===================
u_slice0     ``free_count``, ``llr_data``            +20.0 ps             +8.3 ps (SS)
u_slice1     ``scan_in``, ``llr_data``               +32.5 ps             +8.1 ps (SS)
u_slice2     ``scan_in``, ``llr_data``               -14.7 ps             -7.7 ps (SS)
u_slice3     ``scan_in``, ``llr_data``               -110.3 ps            -7.0 ps (SS)
u_aligner    ``rb_page_ready``, ``rb_page_data``     -144.8 ps            -48.4 ps (FF)
===========  =====================================  ===================  ===================

Against the estimate the aligner's misses stay where they were (-142.6 to
-144.8 ps of setup, -33.8 to -48.4 ps of hold), the skew between levels grew
from 45 to 57 ps at SS, and two new kinds show. The functional-mode scan
paths into slices 2 and 3 now fail flat, since the top's chain links from the
west edge are long wires behind one buffer. The slices' ``llr_data`` outputs
miss hold by up to 7.7 ps in the far contexts, which the slice's own 5.3 ps of
hold at FF had left no room for. Through slice 0 the worst flat path is
``free_count`` at +20.0 ps, and its outside meets the new 640 ps budget with
11.8 ps to spare. The run gives only the worst port of each context, so the
``free_count`` slack of the other three contexts is not known from it.

With the top of the grid rework
-------------------------------

The same run on the top of commit fe8bea5 (``NETLIST_llrc`` and
``SPEF_DIR_llrc`` naming its sign-off netlist and SPEF, the partitions as
above)::

  mode   corner setup WNS  setup TNS  hold WNS   hold TNS   skew ps
  func   SS        -130.1    -9828.4     -13.2     -486.0      54.4
  func   FF           0.6        0.0     -44.1    -6730.0      73.9
  shift  SS        2372.0        0.0     -13.2     -486.0      54.4
  shift  FF        2556.8        0.0     -44.1    -6730.0      73.9

  flat_timing: FAIL setup -130.1 ps, hold -44.1 ps, skew 54.4 ps ...
  60 budget misses, worst -271.4 ps for u_slice3 setup in at scan_in[0] in
  shift SS

The slices' ``llr_data`` hold misses now reach -13.2 ps at SS (slice 0) and
-5.2 ps at FF, and the scan link into slice 2 is met within 0.9 ps.

Not covered
-----------

The partitions on record were built with the first budget set; the flat run
times them against the constraint files, which hold the new ``free_count``
budget. The aligner's views and netlist are those of flow 33ad4f8; the
aligner clock rework (commit e69ef77) is not yet in a routed top.
