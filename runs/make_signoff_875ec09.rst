make signoff at commit 875ec09
==============================

Run
---

`make signoff` was started at 05:32 from a clean checkout of commit 20e9db4
with an empty build folder and an empty HOME, on a machine of 15 cores (route
threads 8). At 07:00, with both partitions routed and in their ECO stages,
it was stopped, the checkout was brought to commit 875ec09 and make signoff
was started again in the same build folder. Stages rerun only where their
inputs' content changed: the partitions' ECO stages onward (the ECO stage's
surplus hold trim), and the whole top. So every stage ran at 875ec09's
content, and the steps after the restart ran as one `make signoff`. Scratch
runs beside it used other build folders and slowed it.

Stage times (s)::

  llrc_slice    synth 25, place 51, cts 85, repair 51, global route 294, detailed route 3729, eco 1833
  llrc_aligner  synth 25, place 70, cts 93, repair 88, global route 321, detailed route 2948, eco 1860
  llrc          synth 12, place 31, cts 61, balance 72, global route 161, detailed route 2847, eco 1931

The slice's ECO stage at 875ec09 wrote the same database as before the
restart: its views are byte for byte those of make signoff at e616e0a.

The partitions were signed off one after the other with ``--record`` while
the top was built, then the top, the own checks and the floorplan check. The
run ended at 10:12.

Verdicts
--------

=============  ===========================================================
level          sign-off
=============  ===========================================================
llrc_slice     SIGNOFF PASS (27 checks passed): setup +16.2 ps at SS, hold
               +9.3 ps at FF, 20.11 mW
llrc_aligner   SIGNOFF OPEN (26 checks passed), mutants the only open row
               (24 of 30, pending): setup +13.8 ps at SS, hold +9.4 ps at
               FF, port skew 19.7 ps, IR 0.241%, 76.04 mW
llrc           SIGNOFF FAIL (25 checks passed): slack (three misses, all on
               scan paths, below), clocks (only the pending row of the
               clock slew, under which nothing fails now), levels open (the
               aligner's OPEN); DRC, LVS, IR, gatesim, mutants, bench pass
=============  ===========================================================

The top's sign-off::

  fail output_setup/func/SS: -0.010558 ns, _13378_/QN to scan_out[3]; 1 of 405 endpoints miss
  fail setup/func/SS: -0.027247 ns, scan_in[14] to u_slice3/scan_in[0]; 10 of 9033 endpoints miss
  fail hold/func/FF: -0.010666 ns, _10560_/QN to _10506_/SI; 1 of 9033 endpoints miss
  fail pending/slew/*: nothing fails under the pending row llrc:clocks:slew/*: remove the row

==========================  =======================  ================================
top, sign-off               make signoff e616e0a     make signoff 875ec09
==========================  =======================  ================================
setup at SS, func           -55.5 ps, rb_page_valid  -27.2 ps, scan link into slice 3
``rb_page`` inputs          47 endpoints miss        met
output setup at SS          met                      -10.6 ps, scan_out[3]
setup at SS, shift          -54.1 ps, scan_en        +2,226.1 ps
hold at FF                  -0.24 ps, rb_page_valid  -10.7 ps, a scan hop
clock slew at TT            96.6 ps                  23.0 ps
static IR drop, worst rail  2.43%                    2.31%
power                       167.68 mW                167.69 mW
==========================  =======================  ================================

The crossing over the aligner meets setup: the sign-off lists no ``rb_page``
input among its misses, and on route.odb, before the ECO round,
``rb_page_valid`` read +0.3 ps at SS and +7.8 ps of hold at FF (our session
on the ECO stage's extraction of route.odb). Every miss left is on a scan path. The
hold miss is a hop of the top's chain between the taps of two flop groups
whose clocks lie 66 ps apart at FF; the ECO round removed 282 of 958 hold
buffers with surplus slack, and after its detailed route the hop read
-10.7 ps with no second round (eco_rounds 1 at the top).

Own checks and floorplan
------------------------

``make signoff-own`` (4 passed, 1 failed)::

  flat_timing: FAIL setup -70.1 ps, hold -10.7 ps, skew 22.1 ps in func 22.1 ps in shift; ...
    62 budget misses, worst -403.8 ps for u_slice3 setup in at scan_en in shift SS
  check_slvt: PASS llrc_slice 4.2% (final), llrc_aligner 10.3% (final), llrc 8.5% (final)
  scan_shift: PASS llrc_slice 2 chains of 3837 flops, llrc_aligner 4 chains of 4250 flops, llrc 16 chains of 23378 flops
  four_state: PASS no unknown control output in 5 runs (rtl llrc_slice llrc_aligner llrc flat)
  update_loop: PASS 10 cycles (limit 14), BENCH PASS
  check_floorplan: 18 checks, 0 misses

Flat timing (sta on the three levels' sign-off netlists and SPEF)::

  mode   corner setup WNS  setup TNS  hold WNS   hold TNS   skew ps
  func   SS         -70.1    -6196.4      -1.9       -4.0      22.1
  func   FF         120.0        0.0     -10.7      -12.1      36.1
  shift  SS        1566.6        0.0      -1.9       -4.0      22.1
  shift  FF        2122.1        0.0     -10.7      -12.1      36.1

The shift mode now meets setup in every context (-404.9 ps before, on the
chain of repeaters). The aligner's ``ix_data`` hold into the band is -1.9 ps
at SS (-5.8 ps before). The functional setup misses are the crossing into
the aligner's page register (-70.1 ps at ``rb_page_data[258]``, which the
top's sign-off on the aligner's view meets) and slice 3's ``scan_in[0]``
(-62.2 ps). The budget misses are mostly structural: the partitions' shift
budget on ``scan_en`` equals the top's own 2,000 ps and leaves nothing for the
top's tree, and the slices' functional ``scan_in`` budget (489 ps) is below
the top's 445 ps plus any link of 300 um.

Left for the next run
---------------------

- The scan hop hold (-10.7 ps): a second ECO round at the top, or hold
  repair after the round's route.
- The functional-mode scan links into slices 2 and 3 and ``scan_out[3]``:
  these paths carry data only in the shift mode, where they meet with over
  2 ns to spare. Either the links get faster or the functional mode's
  exception on them is written with its proof (``scan_en`` is held low, so
  the scan mux passes D); neither was done here.
- Flat timing's crossing into the aligner (-70.1 ps) against the top's
  sign-off on the view (met): the view and the flat netlist disagree by about
  70 ps on that path; not analysed.
