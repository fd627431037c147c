Aligner ECO stage: DRT-1231 on untouched pins
=============================================

The ECO stage repairs the routed block on its extracted parasitics and routes
the changed nets again. On the aligner's clock-rework database (flow eb161df,
ECO stage 07a78da; Aligner clock: nets above the taps, Routed build) its
round added 353 cells and resized 43, and detailed routing then stopped three
times on DRT-1231::

  [ERROR DRT-1231] Pin g_shifter\[0\].u_shifter.neighbor\[14\]_reg/SE does not have access point
  [ERROR DRT-1231] Pin word_region\[71\]_reg/SE does not have access point
  [ERROR DRT-1231] Pin ix_data\[248\]_reg/SE does not have access point

Cause
-----

None of the three flops was moved or resized, no new cell stood beside
their SE bars (two hold buffers went into the row below ``word_region[71]``),
and their scan enable nets (``net8154``, ``net5073``, ``net5103``) were not among
the 450 nets whose wires the round destroyed. Locking held: the legalizer
moved exactly the 396 new and resized cells.

The scan flop's SE pin has an M2 bar 1.02 um long, and the router reaches it
on M2. Each of the three nets had an M2 wire that ended on that bar exactly
on the gcell grid (570 nm), where the original route's workers had split it:
at x = 55.860, 27.930 and 96.900 um, each 17 nm from an end of the bar. The
router loads a routed net into every worker that holds one of its wire ends,
and takes a pin that such an end touches as the net's pin in that worker. A
worker whose edge ran through that point held the end but none of the pin's
access points, and stopped. The first two points lie on worker edges of the
first pass (multiples of 3.99 um, seven gcells), the third was reached in the third pass.

Two things in the stage made it worse:

- each attempt found one pin and then stopped, so three attempts could
  not clear a fault that touches several nets;
- the attempts ran in one session. The third began where the second had
  stopped (``Completing 10% with 1062 violations`` before it had routed
  anything) and held 10.9 GB after pin access, against 2.1 GB in the first.

Fix
---

Commit e18c826 changes flow/eco.tcl in two ways:

- after the changed nets, every routed net with a wire end or via on one
  of its pins at a gcell grid line loses its wire too, so the router routes
  it again from its guides (40 nets on this database, all three above among
  them, on SE, SI, D and memory pins);
- every detailed route runs in an openroad session of its own on the written
  database. One that stops on DRT-1231 destroys the named nets' wires in that
  database and leaves it to the next attempt (at most three), and one that
  ends writes ``eco.odb`` and the antenna count.

When nothing misses, the stage does what it did before: no round runs and
``eco.odb`` is a copy of ``route.odb``.

Test
----

The stage ran on the same database (``make -o build/llrc_aligner/route.odb
llrc_aligner-eco ROUTE_THREADS=4`` through the route slot). ``-o`` keeps make
from rebuilding the tree, because the copied database predates commit 9e5a8a5
of flow/cts.tcl. The repair was the same as before, and one attempt routed
clean::

  round 1: wires of 450 changed nets and 40 nets ending on pins at the gcell grid destroyed
  round 1 detailed route, attempt 1: 3347 s, exit 0, log eco_route_1_1.log
  round 1: 0 DRC violations after detailed route, 0 antenna violations

The router's count fell from 3,790 after its first pass to 470, 430, 5, 1, 1
and 0. The stage took 3,475 s, the finish stage followed.

==============================  ====================  ====================
extracted, flow's own timing    route.odb             eco.odb
==============================  ====================  ====================
setup WNS / TNS at SS           -136.2 / -1748.1 ps   -124.2 / -767.2 ps
setup WNS at FF                 -39.3 ps              -28.3 ps
hold WNS at SS                  +9.0 ps               +25.8 ps
hold WNS / TNS at FF            -10.6 / -319.3 ps     +7.5 / 0.0 ps
hold WNS, scan enable free      -10.6 ps              +7.5 ps
max slew violations             90                    54
detailed route                  stopped 3 times       0 violations
==============================  ====================  ====================

Sign-off's own timing on the finished database (``signoff run
signoff/llrc_aligner.toml --only parasitics,slack,electrical -j 4``, its own
``--out``) agrees on hold and setup::

  figures: period_ns=0.8888 setup_slack_ns=-0.13521 hold_slack_ns=0.007474
  fail setup/func/SS: -0.13521 ns, rb_page_data[301] to u_page_store.page_in_data[301]_reg/D; 33 of 9428 endpoints miss
  fail slew/func/SS: 54 pins over; worst _32128_/A2 0.5095 ns (at most 0.32)

Setup slack is 11 ps below the flow's figure, hold slack the same. On this
database hold and the output setup pass; it is not the aligner on record, so
the pending rows of that run stay. Hold is met. Setup at SS still misses by 124 ps on the read-buffer input
paths (Aligner clock: nets above the taps), and 54 slew violations remain,
which one round of repair does not clear.

The same stage then ran on the aligner of the new floorplan (Aligner
floorplan: page pins on the north edge). Its single detailed route took
2,529 s, and left 2 shorts on M4 where a new net crosses the pins of two
page banks, so the stage stopped with an error and wrote no ECO database
(``round 1 left 2 DRC violations``). The stage has no answer yet for a
short at a macro's pin.

What was not checked
--------------------

- The retry after DRT-1231 was not reached in this run. It was run once on
  the repaired database with a stand-in for the router that logs the first
  pin above and stops with DRT-1231: each attempt destroyed the named net's
  wire, wrote the database and exited with code 3, and the stage failed after
  the third.
- The grid rule covers the pins that failed here. A wire end that stops on a
  pin off the grid but outside every worker that holds an access point would
  still stop the router, and the retry is then the only guard.
- With ``eco_rounds`` above 1 (neither partition uses it), a later round
  routes the earlier rounds' nets again, since the stage's own session keeps
  the database from before routing.
- The slice was not run with the changed stage.
