make signoff at commit f159a55
==============================

``make signoff ROUTE_THREADS=6`` started from a clean checkout of commit
ed25cac with an empty build folder and an empty HOME at 22:25 UTC. Once the
partitions were routed, the ECO stage's change of f159a55 landed (run record
Aligner ECO: read-buffer windows, port registers and the budget reference),
and the run was restarted on that commit in the same folder at 00:01 UTC, as
the stamps rerun only what a change reaches: both partitions' ECO stages
and all after them. The stages before the ECO had not changed between the
two commits. The record was written while the top's sign-off was running, so it has no
top verdict, no flat timing and no own checks.

Stage times (s; the partitions to their detailed route from the first start,
the rest from the restart)::

  llrc_slice    synth 20, place 41, cts 59, repair 33, global route 216, detailed route 2592, eco 1491
  llrc_aligner  synth 18, place 47, cts 59, repair 108, global route 474, detailed route 1903, eco 1536
  llrc          synth 11, place 29, cts 58, balance 50, global route 216, detailed route 4398, eco 5820 (two rounds)

The aligner's detailed route at six threads gave the same ECO result as the
build at 39a8505 with eight (the same ``route`` figures in both ECO logs).

Partitions
----------

``llrc_slice``: SIGNOFF PASS, 27 checks passed. Setup +5.9 ps at SS, hold
+9.1 ps at FF, port register skew 23.2 ps, clock slew 41.3 ps, IR drop
0.220%, 20.11 mW; mutants 29 of 30, control 20 of 20.

``llrc_aligner``: SIGNOFF FAIL on clocks and OPEN on slack, 25 checks
passed. The clocks check failed only on its pending row, since the port
register skew is now met (41.9 ps at SS, 33.4 ps at TT, 30.2 ps at FF,
against 44.4). The slack check: setup -14.6 ps at SS on
``rb_page_data[150]`` (124 endpoints, -397.8 ps in all; was -29.4 ps with
370 endpoints), hold -7.9 ps at SS, -9.1 ps at TT and -7.1 ps at FF on the
one scan link of the build before, which the ECO round's slew repair opened
(run record above). Power 77.21 mW, IR drop 0.269%, DRC and LVS clean,
mutants 29 of 30 and control 16 of 20.

The top
-------

Built on these partitions' views. Its ECO stage, from its log::

  route SS: setup WNS 10.3 ps, TNS 0.0 ps, hold WNS 6.9 ps, TNS 0.0 ps
  route FF: setup WNS 155.6 ps, TNS 0.0 ps, hold WNS -5.4 ps, TNS -14.0 ps
  route scan enable free: hold WNS -5.4 ps; max slew violations 410, max capacitance violations 9
  round 1 SS: setup WNS 3.0 ps, TNS 0.0 ps, hold WNS 17.7 ps, TNS 0.0 ps
  round 1 FF: setup WNS 156.0 ps, TNS 0.0 ps, hold WNS 0.8 ps, TNS 0.0 ps
  round 1 scan enable free: hold WNS 0.8 ps; max slew violations 421, max capacitance violations 9

and after its second round::

  round 2 SS: setup WNS -0.7 ps, TNS -0.7 ps, hold WNS 17.5 ps, TNS 0.0 ps
  round 2 FF: setup WNS 156.0 ps, TNS 0.0 ps, hold WNS 9.6 ps, TNS 0.0 ps
  round 2 scan enable free: hold WNS 9.6 ps; max slew violations 433, max capacitance violations 9
  violations remain after 2 rounds (eco_rounds 2)

Each round's detailed route ended with 2 DRC violations in the router's
count (the stage reports them and goes on; the sign-off's DRC deck judges
the layout). The slew and capacitance counts are the stage's own, against the limits
that its session reads; which pins they fall on was not read. The top's
sign-off, read from its log before it ended:

- slack FAIL: setup -0.7 ps at SS on one path inside the top
  (``_13580_/QN`` to ``_13518_/D``), 1 of 8,969 endpoints; the other 29
  items passed, hold among them;
- electrical FAIL: the partition views' pin limits. At SS, 433 pins over
  their slew limit, the worst ``u_aligner/rb_page_data[326]`` at 266.2 ps
  against the 25 ps that the aligner's view declares, and 9 pins over their
  capacitance limit, the worst ``u_aligner/rb_page_ready`` at 31.35 fF and
  ``u_slice3/scan_out[1]`` at 18.34 fF against 4 fF. These are the pin
  limits that the views declare from the partitions' own timing (a BUFx4
  driver, 4 fF); the top's wires to the north-edge page pins are far slower
  than that, as flat timing measured before (run record Flat timing: pin
  slew and the views);
- routing FAIL: two spacing markers between a net and obstructions, on M2
  (``net7434``) and M4 (``net7426``), the two that the ECO stage's router
  left in each round (no pending row);
- placement, size, grid, structure, design, equiv, parasitics, crossings,
  corners, LVS, exceptions, constrained, clocks, sdc, bench, coverage, power,
  rtl, macros and IR passed; the other checks had not reported.

Not run
-------

- The top's sign-off verdict, flat timing on the extracted parasitics of
  all three levels, the project's own checks and the floorplan check: the
  run had not reached them. The rebudget is therefore still not confirmed by an
  extracted flat run.
