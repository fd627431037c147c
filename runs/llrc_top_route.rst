Top back end on the partitions' final views
===========================================

The top was built from an empty build folder with the flow of commit 40882a4,
against the final views of the slice (flow d88de73) and the aligner (flow
33ad4f8), which were copied to a folder of their own so that the partitions'
stages stayed as they were (``make llrc SLICE_VIEWS=... ALIGNER_VIEWS=...
SLICE_GDS=... ALIGNER_GDS=...``). Figures are the flow's stage reports, with
the slow and the fast corner loaded together.

============================  ==============  =============  ====================
stage                         setup WNS (SS)  hold WNS (FF)  group spread SS / FF
============================  ==============  =============  ====================
after the trunk (cts)         -162.3 ps       -30.8 ps       21.6 / 73.8 ps
balance, on a global route    -112.3 ps       -24.6 ps       83.4 / 53.6 ps
global route, start           -160.9 ps       -24.2 ps       48.6 / 65.2 ps
global route, after repair    -112.1 ps       -30.5 ps       74.7 / 65.6 ps
============================  ==============  =============  ====================

The stages up to global routing took 12 minutes in all. The global route
left 301 overflowed edges, most on M6 (108), M4 (96) and M2 (80), and the
worst setup paths are the aligner's read-buffer ports, whose own late clock
the aligner's views carry (Aligner route).

Detailed routing with 8 threads was stopped after eleven passes of 10 to 16
minutes each, still at 1,419 violations, most of them shorts and end-of-line
spacing on M2 to M4::

  14720, 6673, 5888, 3201, 2596, 2205, 1909, 1738, 1668, 1528, 1419

The flat timing run (Flat timing across the levels) used the top's
global-route estimate in its place.

Band height
-----------

The overflow of the 10.8 um band lay at the hub's inner corner and along the
band east of it, where the ``dec_llr`` fields leave the hub for their pins on
the notch's south edge and cross the index and LLR fields of slices 2 and 3.
The band held 9,000 of the top's cells, most of them the bus stages' scan
flops (3,100), their output inverters and repair buffers, and its rows were
60 to 68% full along x = 60 to 320 um.

Three other floorplans were taken to global route from the same netlist and
partition views, and two of them into a first detailed-routing pass (8
threads):

=====================================  ========  ====================  ===========  ==============
floorplan                              overflow  setup WNS / TNS, SS   hold WNS FF  first DR pass
=====================================  ========  ====================  ===========  ==============
band 10.8 um (40882a4)                 301       -112.1 / -12674 ps    -30.5 ps     14,720
band 11.9 um, slices 1.1 um lower      103       -182.4 / -787 ps      -31.0 ps     13,156
band 11.9 um, placement density 0.45   155       -167.6 / -1531 ps     -24.3 ps     not run
band 17.3 um                           0         -164.8 / -766 ps      -35.5 ps     6,633
=====================================  ========  ====================  ===========  ==============

The figures are the global route stage's after repair, except for the
density trial, whose figures are from the stage's start. A lower placement
density spread the cells along the band and lengthened the wires, so it
overflowed more. A band of 11.9 um, the most that the 12 um channel limit
would allow, took the first pass from 14,720 to only 13,156 violations, while
17.3 um halved it in half the time (8 against 15 minutes). The band is the
top's own placement region rather than a plain channel, so it is now 17.3 um
(``band_height`` 16 um, snapped to the 2.16 um grid), and the floorplan check
reports it apart from the channels.

The worst setup path in every run is the aligner's ``rb_page_ready`` output,
whose clock-to-output in the aligner's slow view is 884 ps, and the worst hold
paths are the aligner's ``rb_page_data`` inputs at FF, where the aligner's
view arrives 70 ps after the top's registers (Aligner route). In the 11.9 um
run the slices' chain ends to ``scan_out[14]`` and ``scan_out[15]`` on the
west edge also missed 117 ps in the functional mode, a 370 um wire behind one
port buffer.

Routed top
----------

The 17.3 um floorplan (commit 49c47f0, built in place from the global route
of the band trial, whose inputs were identical) went through detailed routing
with 8 threads in 78 minutes, peaking at 20 GB::

  6633, 1776, 1497, 87, 19, 16, 16, 13, 1, 1, ... (64 passes)

One violation is left, a 13 nm M2 spacing between ``dec_bit_data[59]`` and
the routing blockage over the notch at x = 221.2 um; no antenna violation.
The first GDS merge stopped on the memories, which have no layout in the kit,
and the top's stream now leaves them empty as the partitions' streams do
(commit 3471df9). The flow's final report on the extracted parasitics, with
the slow and the fast corner loaded together:

============  ======================  =====================  ===================
corner        setup WNS / TNS         hold WNS / TNS         group spread
============  ======================  =====================  ===================
SS            -154.7 / -1382.0 ps     -10.4 ps               55.3 ps
FF            -34.9 ps                -47.1 / -5802.9 ps     82.8 ps
============  ======================  =====================  ===================

The worst setup path is still the aligner's ``rb_page_ready`` output and the
worst hold paths its ``rb_page_data`` inputs at FF, both carried by the
aligner's views of flow 33ad4f8. The top's own misses are ``dec_llr_ready``
into the ``dec_llr`` output register (-30.1 ps at SS, one input fanning out
to the whole register) and 151 pins over the 320 ps slew limit, most of them
inverters behind the stage flops on long band nets. The top flow has no ECO
stage yet to repair them on the routed database.

Sign-off
--------

The full sign-off run of the routed top (``signoff run signoff/llrc.toml
-j 4``, 49 minutes, drc the longest at 2,938 s with patience 4) ended::

  SIGNOFF FAIL llrc (not signed off): 24 passed; failed: routing, ir, slack,
  electrical, levels, record

DRC (213 of 1,064 windows drawn), LVS, equivalence, crossings, the bench,
gate-level simulation, coverage and mutants passed. The misses:

=============  ==========================================================
check          miss
=============  ==========================================================
slack          -155.2 ps at SS, u_aligner/rb_page_ready to its port;
               -29.7 ps at SS, ``dec_llr_ready`` into the ``dec_llr``
               register (96 endpoints); hold -47.0 ps at FF on
               ``rb_page_data`` into the aligner (207 endpoints) and
               -10.7 ps at SS on ``dec_bit_data[16]``
electrical     151 pins over the 320 ps slew limit at SS
routing        the router's one M2 spacing against the notch blockage
ir             VDD 5.05%, VSS 34.6% at the bumps, against 2.5%
levels         the aligner's own run fails
record         no row yet (written afterwards with ``--record``)
=============  ==========================================================

All of the VSS drop over 20 mV lies on the band's bottom row rail
(y = 137.16 um, 218 mV at the east end) and on the rails of the west column.
A count of the M2 vias on each band rail in pdn.odb gave 87 on every rail but
the two beside the partitions' halos, which had 5 (y = 137.16 um) and 42
(y = 152.28 um): the partition grid's halo of 1.08 um cuts the top's M5
straps, which then stop short of those rails. With the grid's halo at one row
(commit 07a78da) both rails have 87; the top has not been rebuilt with it.
The largest drops elsewhere, by region:

==============  ========  ========
region          VDD (mV)  VSS (mV)
==============  ========  ========
slices          20.7      20.7
aligner         31.8      38.7
west column     12.3      20.6
band            9.1       217.8
hub             4.6       3.7
==============  ========  ========

The partitions alone drop 0.2 to 0.3% from their pins, so most of their 3 to
6% here lies between the bumps and their M5 straps, in the M8 and M9 mesh
(1.6 um straps at a 10 um pitch) and the via stacks of two rows of cuts. The
grid needs more metal there; that is not yet tried.

Grid rework
-----------

Commit 07a78da sets the partition grid's halo to one row, and commit fe8bea5
widens the mesh: M8 straps of 2.0 um (the layer's widest, PDN-0107 refused
3.2 um) at the 10 um pitch, where the stacks from M5 land, and M9 straps of
1.5 um at a 5 um pitch, 1 um apart as wide M9 requires; each bump now feeds
every strap of its rail under its 16 um pad (291 VDD and 234 VSS points,
against 102 and 78). The top was rebuilt from its pdn stage in a folder of
its own, on the same partition views, and routed with 8 threads in 55
minutes with no violation left::

  6898, 1620, 1668, 116, 11, 2, 2, 0

Its full sign-off run (``-j 6``, 37 minutes)::

  SIGNOFF FAIL llrc (not signed off): 24 passed; failed: routing, record;
  open: ir, slack, electrical, levels

``routing`` failed only because the pending row for the router's spacing at
the notch no longer matched anything, and ``record`` because the run's
figures were not yet in the record; the row is gone and the record written.

===================================  ===================  ===================
top sign-off                         49c47f0              fe8bea5
===================================  ===================  ===================
IR drop VDD / VSS                    5.05% / 34.6%        3.99% / 5.03%
worst VSS drop, band / slices        217.8 / 20.7 mV      6.2 / 15.5 mV
worst drop, aligner VDD / VSS        31.8 / 38.7 mV       25.2 / 31.7 mV
setup WNS at SS                      -155.2 ps            -139.8 ps
``dec_llr_ready`` into its register  -29.7 ps             -43.0 ps
hold WNS at FF / SS                  -47.0 / -10.7 ps     -37.8 ps / met
slew pins over at SS                 151                  158
router violations                    1                    0
DRC, LVS                             clean                clean
===================================  ===================  ===================

The drop left lies inside the partitions' outlines, at 2.5 to 5% against
0.2 to 0.3% for each partition fed at its own pins, so it sits between the
mesh and the partitions' M5 straps: in the via stacks, held to two rows of
cuts to keep M6 open over the partitions, and in the partitions' own straps
between stacks 10 um apart. That is the next grid change to try.
