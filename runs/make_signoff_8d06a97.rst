make signoff at commit 8d06a97
==============================

`make signoff ROUTE_THREADS=6` started from a clean checkout of commit
8d06a97 with an empty build folder and an empty HOME. It was stopped once
the aligner's finish stage had failed, since the top cannot be built without
the aligner's views. No sign-off verdict of this run
stands: the slice's sign-off was running when the run was stopped, and its
report lists checks that failed for that reason.

Stage times (s)::

  llrc_slice    synth 22, place 45, cts 79, repair 44, global route 273, detailed route 2986, eco 1526
  llrc_aligner  synth 20, place 45, cts 93, repair 106, global route 326, detailed route 2403, eco 1691

The slice's ECO stage ended with setup +6.5 ps at SS and hold +9.1 ps at FF
(the build at 346eb7d, with eight route threads: +8.5 and +9.1 ps). The
aligner's, from its log::

  route SS: setup WNS -117.3 ps, TNS -36861.6 ps, hold WNS -35.6 ps, TNS -5745.3 ps
  round 1 SS: setup WNS -60.4 ps, TNS -5421.6 ps, hold WNS -35.6 ps, TNS -5725.2 ps
  round 1 FF: setup WNS 46.5 ps, TNS 0.0 ps, hold WNS -36.0 ps, TNS -6905.1 ps
  round 1: 0 DRC violations after detailed route, 0 antenna violations

and then the finish stage::

  Error: finish.tcl, 18 18 nets without wires: net10555 net10551 net10529 net10526 net10513 ...

Cause
-----

Each of the 18 nets joins a hold cell that the ECO round sized
(``port_hold_eco_1_*``, HB1xp67) to the D pin of a page input register, 0.4 to
0.5 um away. In ``eco.odb`` none of them has a guide. The incremental global
route gave no guide to a new net whose pins share one gcell, and the detailed
router leaves a net without a guide unrouted and reports no violation. The
build at 346eb7d, with eight route threads, placed its ECO cells differently
and met no such net.

Fix
---

``flow/eco.tcl`` (commit 7f714ea) gives every signal net that has neither
a wire nor a guide after the incremental global route a guide on M1, M2 and
M3 over the gcells of its pins, as the global router does for a local net,
and reports how many. Run on this run's ``eco.odb`` in a session of its own,
it finds exactly the 18 nets above. The detailed route was not run again on
that database. The aligner's next build, with the new clock and hold delay
(run record Aligner read-buffer windows at sign-off), met no such net in its
ECO round (``guides made for 0 nets``), so the fix has not yet been seen
routing one.

Not run
-------

- The top, its sign-off, flat timing, the project's own checks and the
  floorplan check: the run stopped before them.
- The rebudget is therefore still not confirmed by an extracted flat run.
