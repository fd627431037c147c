make signoff at commit 8d773f8
==============================

``make signoff ROUTE_THREADS=6`` started from a clean checkout of commit
d9ade35 with an empty build folder and an empty HOME at 11:22 UTC. When
both partitions were built (13:49 UTC) it was stopped and restarted on
commit 8d773f8 in the same folder with ``ROUTE_THREADS=12``, so that the
top's detailed route and ECO stage use twelve threads once the partitions no
longer share the machine. The commits between change no input of a
partition stage. The top's settings changed (its detailed route's thread
count), so every top stage ran after the restart, and the partitions'
sign-off runs, stopped with the run, ran again from their start.

Stage times (s)::

  llrc_slice    synth 24, place 53, cts 72, repair 38, global route 240, detailed route 2875, eco 1644 (one round)
  llrc_aligner  synth 22, place 64, cts 71, repair 158, global route 603, detailed route 2132, eco 5499 (three rounds)
  llrc          synth 15, place 35, cts 69, balance 59, global route 306, detailed route 3619, eco 4061 (two rounds, 12 threads)

Partitions
----------

``llrc_slice``: SIGNOFF PASS, 27 checks passed, with the figures of make
signoff at f159a55: setup +5.9 ps at SS, hold +9.1 ps at FF, port register
skew 23.2 ps, clock slew 41.3 ps, IR drop 0.220%, 20.11 mW, mutants 29 of
30 and control 20 of 20.

``llrc_aligner``: SIGNOFF OPEN on slack alone, 26 checks passed. The three
ECO rounds ended, in the stage's own timing, as the same rounds run by hand
on the route of 39a8505 did (run record Aligner ECO: read-buffer windows,
port registers and the budget reference)::

  round 1 SS: setup WNS -12.2 ps, TNS -163.2 ps, hold WNS -7.9 ps, TNS -7.9 ps
  round 2 SS: setup WNS -4.9 ps, TNS -15.0 ps, hold WNS -2.1 ps, TNS -2.1 ps
  round 3 SS: setup WNS -4.7 ps, TNS -7.1 ps, hold WNS 5.8 ps, TNS 0.0 ps
  round 3 FF: setup WNS 70.3 ps, TNS 0.0 ps, hold WNS -1.2 ps, TNS -1.2 ps

Sign-off read setup -6.9 ps at SS (70 of 9,426 endpoints, -94.5 ps in all,
worst ``rb_page_data[1]``), the figures that our own timing as sign-off
times gave for the by-hand rounds. Hold misses on one page input,
``rb_page_data[74]`` to ``u_page_store.page_in_data[74]_reg/D``, by 2.3 ps
at TT and 1.7 ps at FF (a second endpoint by 0.1 ps at FF), in both modes,
since the shift mode times the same input path. The scan link that missed
hold after one round now meets. Port register skew 41.0 ps at SS (limit
44.4), clock slew 20.6 ps, IR drop 0.268%, 77.20 mW, DRC and LVS clean,
mutants 29 of 30 and control 16 of 20.

========================  ==================  ==================
aligner                   f159a55, 1 round    8d773f8, 3 rounds
========================  ==================  ==================
setup at SS               -14.6 ps (124)      -6.9 ps (70)
hold, worst corner        -9.1 ps at TT       -2.3 ps at TT
port register skew        41.9 ps             41.0 ps
========================  ==================  ==================

In its second round the stage added 34 hold cells at page inputs that its
move-for-setup step found no place for, and they stayed where the hold
repair put them.

The top
-------

Built on these partitions' views. Its ECO stage, from its log::

  route SS: setup WNS -1.0 ps, TNS -1.0 ps, hold WNS 4.0 ps, TNS 0.0 ps
  route FF: setup WNS 163.7 ps, TNS 0.0 ps, hold WNS -10.5 ps, TNS -130.2 ps
  round 1 SS: setup WNS 5.1 ps, TNS 0.0 ps, hold WNS 13.7 ps, TNS 0.0 ps
  round 1 FF: setup WNS 163.6 ps, TNS 0.0 ps, hold WNS -1.2 ps, TNS -1.2 ps
  round 2 SS: setup WNS 5.1 ps, TNS 0.0 ps, hold WNS 17.8 ps, TNS 0.0 ps
  round 2 FF: setup WNS 163.6 ps, TNS 0.0 ps, hold WNS 5.3 ps, TNS 0.0 ps
  round 2 scan enable free: hold WNS 5.3 ps; max slew violations 431, max capacitance violations 10

Each round's detailed route ended with one DRC violation in the router's
count.

The views stage stopped on its new input slew check: measured at the
cells that each input reaches, 75 inputs were over 20 ps under the SDC's
BUFx4 driver (``scan_en`` 131.4 ps, ``dec_bit_data`` up to 73.3 ps). The
limit applies at the pin, so the check now reads the slew at the port, and
the limits were set per group from those slews (integration notes, Timing
and port budgets). With them, flow/top_abstract.tcl of 7d2e9be wrote all
three views on this run's final database by hand (668 inputs within their
limits, 1,073 pins with a limit in each view). Since the views stage
failed, ``make llrc`` did not reach the bumps target, and sign-off read the
committed bump file.

The top's sign-off, read from its timing reports before its verdict:

=========================  ==================================================
item                       result
=========================  ==================================================
setup, func, SS            +4.9 ps (``dec_llr_ready`` into the top)
hold, func and shift, FF   +5.4 ps
setup, shift               +2,452.6 ps at TT
slew, func, SS             431 partition pins over the views' limits, worst
                           ``u_aligner/rb_page_data[279]`` at 229.0 ps
                           against 25 ps (384 are the aligner's page data)
slew, TT and FF            397 pins
capacitance, every corner  10 partition outputs over 4 fF, worst
                           ``u_aligner/rb_page_ready`` at 25.6 fF
fanout                     met
routing                    one M2 spacing violation, net7898 against an
                           obstruction at (221.178, 193.779) um on the
                           notch's west edge
IR drop                    1.99% on VDD, 2.44% on VSS (share 2.5%)
=========================  ==================================================

Sign-off also passed placement, size, structure, design, grid, crossings,
LVS, equiv, parasitics, corners, rtl, macros, power, coverage, bench,
exceptions, clocks, constrained, sdc and gatesim. Its slack check failed
only on the pending row of the run before, under which nothing failed, and
that row is gone. DRC and mutants passed, and the verdict reads::

  SIGNOFF FAIL llrc (not signed off): 24 passed; failed: routing, slack; open: electrical, levels

Power 169.93 mW with the partitions. Flat timing, the own checks and the
floorplan check had not finished when this record was written.

.. image:: llrc_aligner_8d773f8.png

The aligner of this run, drawn from its GDS by flow/layout_image.py, with
its memories and the three channels of logic between them.

Views and sign-off again at commit a5594e2
------------------------------------------

``make signoff ROUTE_THREADS=12`` ran again at 17:39 UTC in the same folder
on commit a5594e2, whose changes since 8d773f8 are the views stage's input
slew check read at the port, the whole block's pin limits per port group,
and pending rows keyed to the check items that they cover. Each stage
reruns when the content of its inputs changes. The partitions' views stage
ran again, since flow/pin_limits.tcl changed, and wrote views equal byte
for byte to the run's earlier ones but for the date in the SPEF header. The
top's stages read those views; only its insertion stage ran again (its
stamp hashes the SPEF files), and it wrote the same insertion figures, so
no layout stage of any level ran again. The top's views stage then ran
inside make for the first time: the slow session measured each input's slew
at the port under the SDC's driver within its limit, and wrote the three
views, which equal byte for byte those written by hand on this database
with the same script.

The sign-off runs read the keyed rows:

================  ==========================================================
level             sign-off at a5594e2
================  ==========================================================
``llrc_slice``    SIGNOFF PASS, 27 checks passed
``llrc_aligner``  SIGNOFF OPEN on slack alone, 26 passed: the five keyed
                  items (setup at SS in the func mode, hold at TT and FF in
                  both modes) with the figures above; 31 of 36 slack items
                  passed
``llrc``          SIGNOFF OPEN, 25 passed; open on routing (the one M2
                  spacing item), electrical (the twelve slew and
                  capacitance items, the figures above) and levels (the
                  aligner). Slack passed every one of its 30 items
================  ==========================================================

The M2 spacing violation lies between the output wire of ``wire7899``, a
``BUFx12f_ASAP7_75t_R`` placed with its east edge at x = 219.996 um, and
the routing obstruction that covers the notch from x = 221.184 um: the wire
ends 13 nm short of it, on a row that the placement lets reach to within
1.2 um of the notch.

Flat timing and the own checks
------------------------------

The own checks and the floorplan check ran on the three levels' final
databases, netlists and SPEF, after the sign-off runs; the whole run ended at
20:26 UTC (2 h 47 min). scripts/flat_timing.sh timed the four slices and the
aligner in place, on extracted parasitics of every level, in both modes at
SS and FF::

  mode   corner setup WNS  setup TNS  hold WNS   hold TNS   skew ps
  func   SS           0.1        0.0      13.1        0.0      21.3
  func   FF         180.4        0.0       7.9        0.0      35.5
  shift  SS        1547.1        0.0      13.1        0.0      21.3
  shift  FF        2105.2        0.0       7.9        0.0      35.5

Setup and hold are met in every context; the worst setup path is the
enable of a clock gate inside the aligner (``issue_valid_reg`` to
``u_index_former.u_data_gate.u_icg``), and the read-buffer inputs that
missed by 82.3 ps at 2c79358 now meet (``rb_page_valid`` +12.7 ps, the
worst through the aligner's ports). The check fails on its budget and slew
counts:

- budget misses, counted as the worst port of each context, direction,
  mode and corner (8): u_slice0 ``ev_in_entry[15]`` setup in -33.7 ps,
  u_slice3 ``ev_in_gen[0]`` -19.8 ps, u_slice1 ``ev_in_entry[15]`` -3.9 ps,
  u_slice0 ``ev_credit[3]`` setup out -6.8 ps, and the aligner's
  ``scan_in[0]`` hold in, -8.2 ps at SS and -7.1 ps at FF in both modes.
  Behind the aligner's worst, ``rst_n`` (-4.2 ps at FF) and
  ``rb_sense_last`` (-0.6 ps at SS) also miss their minimum budgets. The
  design plan (Budgets before and after rebudget) now carries each group's
  confirmation from this run;
- slew misses against the pin limits that the views declare (50, each pin
  group, mode and corner): the aligner's ``rb_page_data`` to 231.5 ps and
  ``rb_page_valid`` to 122.2 ps against 25 and 20, ``slice_id`` of u_slice3
  and u_slice2 at 149.3 and 106.5 ps, the ``scan_in`` of u_slice2 and
  u_slice3 at 72.4 and 62.7 ps. The specification's 320 ps is met at every
  partition pin.

Flat and view slack differ by more than 10 ps in 422 (setup) and 506 (hold)
of 578 pin groups; the worst setup gap is 50.5 ps on ``rb_page_data`` at FF,
where the view reads more slack.

The other own checks passed: check_slvt (slice 5.7%, aligner 20.9%, top
8.9%), scan_shift (22 chains, 31,365 flops), scan_inputs (16 scan inputs),
four_state (5 runs) and update_loop (10 cycles against 14). check_floorplan:
18 checks, 0 misses; the widest channel between partitions is 8.32 um.

Hand-off folder
---------------

``make handoff HANDOFF_REBUILD=0`` wrote the hand-off folder from this run's
build at commit 11ed6d1, each level named as built at 8d773f8 with its views
written again at a5594e2 (40 lines of manifest). The update loop on its three
netlists passed (10 cycles against 14). The whole block's views in it, from
its manifest (sha256)::

  llrc/llrc.lef      67b0e078910ef6c687099d4e096bfa457de0d9991769ec6761177b9b023da1e1
  llrc/llrc_ss.lib   0e9c4aa3a86b6fe9ad7fea5121dd60bab450f6bc1e3a43fd176c100d7c0447bc
  llrc/llrc_tt.lib   a9b5182c55e9d51ea181898e17a8f6584d6e0cd194f8f0283b3f6dfb85518efd
  llrc/llrc_ff.lib   ceac7107e7e8a131b71be8f3ad77682c16705c9121a8785acb517bfa26c69ba0

Each view declares ``max_transition`` on its 668 inputs. The folder is not a
release: the aligner and the top are not signed off.

Outline, pins and bumps of the handed-off top
---------------------------------------------

The integration notes take their outline, pin, layer and bump figures from
this run's top. They were read from its ``final.def`` and ``final.gds`` (the
GDS is byte for byte the hand-off's ``llrc/llrc.gds``) and from the bump file
that its sign-off used, with short Python readings that are not kept in the
repository: the klayout module for the GDS, every layer taken through the
whole hierarchy and clipped to a 1.0 um strip inside each edge and to the
notch; a text reading of the DEF's ``DIEAREA``, ``PINS``, ``SPECIALNETS``
and ``NETS`` sections, the last to name the net of each wire vertex within
1.0 um of an edge and whether that net has a port.

- Outline: the six-point ``DIEAREA`` of the notes; the L covers 84,724 um2,
  its bounding box 103,693 um2 (sign-off's ``die_area_um2``).
- Notch: no shape of any layer inside it. South and east edges: no shape
  within 1.0 um.
- West edge, within 1.0 um: M2 to M5 shapes, all of them on nets with a port.
- Notch edges, within 1.0 um: port nets and also the top's own nets (64 on
  M2 along the south edge, 23 on M2 along the west edge, up to M7); nearest
  shapes 13 nm from the west edge (M2, x = 221.171 um) and 31 nm from the
  south edge (M3, y = 153.329 um).
- North edge, within 1.0 um: the top's own nets on M3 to M7 above the
  aligner (which ends at y = 272.160 um); nearest shape 0.549 um from the
  edge (M5, y = 273.771 um).
- M8 and M9: nearest to an edge 1.0 um, M9 below the notch's south edge
  (y = 152.360 um) and M8 beside its west edge (x = 220.184 um); the
  northmost ``VDD`` M8 strap is cut to 1.429 um (y = 271.820 to 273.249 um).
- Pins: 1,073 signal pins, each a 0.4 um stub on an M4 or M5 track (offset
  0.012 um, step 0.048 um); each group of the notes' Pins table in the order
  given, with the spans and pitches given there.
- Bumps: 39 ``VDD`` and 33 ``VSS`` in the file that this run's sign-off
  used, which is the committed one.

The stitch reports of this run give chain lengths that differ from those in
the integration notes' Scan section, which are those of make signoff at
2c79358: the top 943 flops in each of its 4 chains, the aligner 1,062,
1,062, 1,062 and 1,063, a slice 1,909 and 1,910, 23,297 flops in all. The
notes' Scan section and Figures on record were not changed.
