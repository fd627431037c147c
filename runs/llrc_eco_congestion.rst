ECO stage: congestion report of a second round
==============================================

Each repair round of the ECO stage (``flow/eco.tcl`` for a partition,
``flow/top_eco.tcl`` for the top) brackets its edits with ``global_route
-start_incremental`` and ``global_route -end_incremental``, and the second call
names ``reports/eco_congestion.rpt``. The top runs two rounds
(``eco_rounds 2``). On a second round the report went to a file whose name
was a few bytes of freed memory, one of them a file named ``\005`` in the
working folder.

Cause
-----

``global_route`` hands the report's name to the router as a pointer into the
Tcl string and keeps the pointer, not a copy. The name given to
``-end_incremental`` was built inside the round's procedure, so its string
was freed when the round returned. At the next ``-start_incremental`` the
block holds detailed routes, so the router sets up its core again and passes
the stale pointer on. ``-end_incremental`` then sets the new name on the
router but not on the core, which writes the report under the stale name.

For the same reason the first round wrote no report at all, because the core
was set up at ``-start_incremental`` before any name was given. In make
signoff at 2c79358 neither the slice nor the aligner (one round each) has an
``eco_congestion.rpt``.

Fix
---

Both ECO scripts keep the name in ``::eco_congestion_report`` for the whole
session and pass it to both calls of every round. The global variable holds
the string, so the pointer stays valid.

Trial
-----

We ran the two incremental calls of a round twice in one OpenROAD 26Q2
session (one thread) on a copy of ``llrc_slice/route.odb`` of make signoff at
2c79358. Each round resized one ``BUFx2_ASAP7_75t_R`` to ``BUFx3_ASAP7_75t_R``
(``hold9553``, then ``hold9545``), destroyed the wires of its nets, and
deleted the report first. The calls were those of the stage:

.. code-block:: tcl

   # before
   global_route -start_incremental
   global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
   # after
   global_route -start_incremental -congestion_report_file $::eco_congestion_report
   global_route -end_incremental -congestion_report_file $::eco_congestion_report

The files in the working folder after each round:

=======  =======================  ====================================
round    before                   after
=======  =======================  ====================================
1        none                     ``eco_congestion.rpt`` (851 bytes)
2        ``P\302\231?\021\002V``  ``eco_congestion.rpt`` (851 bytes)
=======  =======================  ====================================

The garbage name differs from run to run (``P\251\253\350U`` in an earlier
run of the same trial).

Not run
-------

Neither ECO stage was run in full with two rounds (repair, detailed route and
extraction). The trial covers only the incremental route calls with a
one-cell change, on the slice. ``flow/top_eco.tcl`` has the same change and
was not run.
