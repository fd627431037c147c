make signoff at commit 2c79358
==============================

Run
---

`make signoff` ran from a clean checkout of commit 2c79358 with an empty
build folder and an empty HOME, in one run from 05:29 to 09:22 (3 h 53 min),
on a machine of 15 cores (route threads 8). Nothing was restarted or rebuilt by hand. A CI run on
another clean clone of the same commit ran beside it for 18 minutes while
the top was in its ECO stage, and passed its 12 steps.

Stage times (s)::

  llrc_slice    synth 26, place 59, cts 81, repair 47, global route 294, detailed route 2773, eco 1308
  llrc_aligner  synth 24, place 71, cts 80, repair 90, global route 305, detailed route 2120, eco 1350
  llrc          synth 14, place 31, cts 63, balance 84, global route 209, detailed route 2959, eco 1795

Commit 2c79358 changes no input of a stage against 2f7345f, only documents
and run records, so this run repeats make signoff at 2f7345f from nothing.
That run's folder held partitions built at 875ec09, the last commit to
change a partition stage's input, and the top rebuilt at 2f7345f. We
compared the two folders file by file:

- every partition view (netlist, LEF, Liberty at SS, TT and FF) and the
  top's ECO database, final database, netlist and timing views are byte for
  byte those of that folder;
- the views' SPEF files differ only in their date line, and the views'
  constraint copies only in the folder named in their first line;
- the top's GDS differs only in the dates of its library and structure
  records (equal SHA-256 with those fields zeroed, by a short script outside
  the repository);
- four of the aligner's databases (global route, route, ECO and final)
  differ in their bytes, while their global and detailed route logs, the
  views written from them and every sign-off item are the same;
- each level's sign-off report gives the same status and text for every
  item as at 2f7345f (237 items at the slice, 238 at the aligner and the
  top), and the flat timing summary is the same line for line but its run
  time.

The top's ECO stage::

  level means at SS: top 750.4, u_aligner 762.4, u_slice0 730.3, u_slice1 750.6,
    u_slice2 757.1, u_slice3 743.1 ps; spread 32.1 ps; delay cell 25.5 ps
  level balance: u_slice0 1, spread 19.3 ps expected
  round 1 repair: 84 cells added (net), 40 resized, 65 s
  round 1: 0 DRC violations after detailed route, 0 antenna violations
  round 1 SS: setup WNS 3.2 ps, TNS 0.0 ps, hold WNS 15.9 ps, TNS 0.0 ps
  round 1 FF: setup WNS 153.6 ps, TNS 0.0 ps, hold WNS 5.6 ps, TNS 0.0 ps
  clean after 1 rounds

Verdicts
--------

=============  ===========================================================
level          sign-off
=============  ===========================================================
llrc_slice     SIGNOFF PASS (27 checks passed)
llrc_aligner   SIGNOFF OPEN (26 checks passed), mutants the only open row
llrc           SIGNOFF OPEN (27 checks passed), levels the only open row,
               on the aligner's OPEN
=============  ===========================================================

The top's sign-off (four items from its report, the last two lines from its log)::

  pass setup/func/SS: 0.00222 ns (at least 0), rb_page_data[31] to u_aligner/rb_page_data[31]
  pass hold/func/FF: 0.005578 ns (at least 0), _10537_/QN to _10594_/SI
  pass port_skew/func/SS/clk: 0.030472 ns (at most 0.04444), ports_open_sense_reg/CLK at 0.7202, mean 0.7507
  pass drop/VSS: 2.3678 % (at most 2.5), 14.9 mV at input4052 (2.646, 218.16)
  OPEN  levels       1 of 2 items passed
  SIGNOFF OPEN llrc (not signed off): 27 passed; open: levels

The levels row quotes the pending row's text as it stood at 2c79358, which
still named the run at 2f7345f.

Own checks and floorplan
------------------------

``make signoff-own`` (5 passed, 1 failed)::

  flat_timing: FAIL setup -82.3 ps, hold 2.7 ps, skew 18.6 ps in func 18.6 ps in shift; setup -82.3 ps in func SS;
    57 budget misses, worst -420.4 ps for u_slice3 setup in at scan_en in shift SS
  check_slvt: PASS llrc_slice 4.2% (final), llrc_aligner 10.3% (final), llrc 8.2% (final)
  scan_shift: PASS llrc_slice 2 chains of 3837 flops, llrc_aligner 4 chains of 4250 flops, llrc 16 chains of 23378 flops
  scan_inputs: PASS llrc: 16 scan inputs end on 16 SI pins, every SE 0 in the func mode
  four_state: PASS no unknown control output in 5 runs (rtl llrc_slice llrc_aligner llrc flat)
  update_loop: PASS 10 cycles (limit 14), BENCH PASS
  check_floorplan: 18 checks, 0 misses

The 57 budget misses are the same ports with the same figures as at
2f7345f, so the list of that run is now compared port by port. The list of
94764c5 (56 misses) was written over and is not compared.

Hand-off
--------

``make handoff`` ran in the same folder after the run (09:27 to 09:36) on a
clean checkout. It found every level's targets up to date, wrote 40 lines of
manifest naming 2c79358 for every file, and passed its update loop on the
hand-off netlists (10 cycles against 14). This folder is release 1.0
(release notes). ``make llrc-picture`` then drew runs/llrc.png again, byte
for byte the committed picture.

Not done in this run: no trial against the open misses, which stand in
signoff/pending as before.
