Douai-LLRC integration notes
============================

Douai-LLRC is one hard block, ``llrc``, with one clock, one synchronous reset,
two supply rails and 16 scan chains. It contains four instances of the slice
partition and one aligner partition, each hardened on its own, and the top's
own cells in the band and the hub between them. The ports, registers and
cycle behaviour are given in the interface specification, and the floorplan,
budgets and clocking in the design plan. These notes give what the chip needs
to place, power, clock and time the block.

Figures that come from a run and will move when a level is rebuilt are kept
in one table, Figures on record, at the end, except the layout's own figures
(outline, layers, pins and bumps), whose build is named once, under Outline.
The block is not signed off, and that table lists its open misses.

Outline
-------

The outline is an L, drawn as a six-point polygon. The bounding box is
378.000 x 274.320 um, 103,693 um2, the figure that sign-off reports as the die
area; the L itself covers 84,724 um2. The decoder takes the northeast corner,
the notch, from x = 221.184 um and y = 153.360 um (0.41 of the width by 0.44
of the height). The outline, pin, layer and bump figures of these notes are
those of the top of make signoff at 8d773f8, whose build is handed off: its
DEF, its GDS and the bump file that its sign-off uses.

==========================  ========  ========
corner, anticlockwise       x (um)    y (um)
==========================  ========  ========
south-west                  0         0
south-east                  378.000   0
east end of the notch       378.000   153.360
inner corner of the notch   221.184   153.360
north end of the notch      221.184   274.320
north-west                  0         274.320
==========================  ========  ========

Inside, the four slices stand in a row along the south edge, the top's band
runs above them from y = 136.080 to 153.360 um, the aligner fills the
north-west arm from x = 5.184 um, and the hub lies between the aligner and
the notch, from x = 203.040 to 221.184 um.

Layers, keep-outs and blockages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block routes signals on M1 to M7 and carries its power mesh on M8 and M9
over the whole L, so the chip must route nothing over the block on any layer.
The shapes of the GDS, read layer by layer through the whole hierarchy, lie
as follows:

- no shape of any layer lies inside the notch, so the decoder's own cells and
  wires can use it up to the notch's edges;
- no shape lies within 1.0 um of the south and east edges;
- within 1.0 um of the west edge there are only the pins and the wires of
  their nets, on M2 to M5;
- within 1.0 um of the notch's two edges there are the pins and their wires
  and also the top's own wires of the band and the hub, on M2 to M7; the
  nearest shapes are 13 nm from the notch's west edge (M2) and 31 nm from its
  south edge (M3);
- within 1.0 um of the north edge there are the top's own wires on M3 to M7,
  in the strip above the aligner, no nearer to the edge than 0.549 um (M5);
- the M8 and M9 straps keep at least 1.0 um inside every edge: the M9 straps
  end 1.0 um short of the notch's south edge, and the M8 straps 1.0 um short
  of its west edge;
- the pins are stubs 0.4 um deep inside the outline, on M4 along the west
  edge and the notch's west edge, and on M5 along the notch's south edge.

The block needs no blockage outside its outline. Along the west edge and the
notch's two edges its wires run up to the outline, so the chip's wires there
must keep the layers' spacing from the outline and reach each pin on its own
layer. No wider halo is defined. The memories are streamed as empty cells, as
the kit ships them, so their outlines are in the partitions' LEF and the GDS
holds only their placement.

Pins
~~~~

Each bus is placed in bit order, and the table gives the order of the
control pins around it. Every pin lies on an M4 or M5 track (pitch
0.048 um). The ``rb_page`` pins follow their aligner pins' distance east
(design plan, Pins), which puts the control pins between bits 191 and 192.

================================  ==================  =====  ======================================  ==========
pins, in order                    edge                layer  span (um)                               pitch (um)
================================  ==================  =====  ======================================  ==========
``rb_sense_cfg``,                 west                M4     y 156.684 to 215.388, northwards        0.288 to
``rb_sense_data[0:191]``,                                                                            0.336
``rb_sense_last``, ``_ready``,
``_valid``
``rb_page_data[0:191]``,          west                M4     y 194.028 to 271.788, northwards        0.192 to
``rb_page_last``, ``_ready``,                                                                        0.384
``_valid``,
``rb_page_data[192:383]``
``clk``, ``rst_n``, ``scan_en``,  west, at the band   M4     y 153.132 to 136.812, southwards        0.480
``scan_in[0:15]``,
``scan_out[0:15]``
``dec_llr_last``, ``_ready``,     notch, south edge   M5     x 221.388 to 369.612, eastwards from    0.384
``_valid``,                                                  the inner corner
``dec_llr_data[0:383]``
``dec_bit_fail``, ``_last``,      notch, west edge    M4     y 154.236 to 270.012, northwards from   1.728
``_ready``, ``_valid``,                                      the inner corner
``dec_bit_data[0:63]``
================================  ==================  =====  ======================================  ==========

The spans are those of the pin centres. The two read-buffer groups
interleave between y = 194.028 and 215.388 um. The supply pins are the M9
straps of the mesh (Power).

Clock
-----

``clk`` enters on the west edge at the top of the band (y = 153.132 um). A
trunk of binary branches runs east along the band and feeds the top's own
registers and one tap for each partition, to the aligner's clock pin on its
south edge and to each slice's on its north edge. Each partition has its own
tree below its pin. The top's delay against the partitions sits once, in
front of the top's root, and the taps only get trims (run record Top-level
clock trunk, scan stitch and balance).

The clock runs at 888.8 ps (1.125 GHz) in the func mode and at 5.0 ns in the
shift mode. Sign-off used the following on every level:

===================================  =========================================
item                                 value
===================================  =========================================
uncertainty                          27 ps for setup, 8 ps for hold
derate, cells and nets               0.95 early, 1.05 late
derate, memory cells, partitions     0.90 early, 1.10 late (typical view only)
corners                              SS for setup, SS and FF for hold
clock at the port                    propagated, from a BUFx4_ASAP7_75t_R driver
===================================  =========================================

The insertion delay from ``clk`` to the registers, and the spread between the
levels, are in Figures on record. Port budgets count from the mean arrival
at the registers, not from the pin, so a chip that times the block against
its pin must add that mean.

Reset
-----

``rst_n`` is synchronous and active low, and it is sampled on every edge. It
is registered twice at the top, and the second stage is the reset of every
partition, which registers it once more. Every register of the block enters
and leaves reset at the same edge. Every clock gate is held open while reset
is asserted, so that the synchronous reset reaches the gated registers.

- From the cycle after the edge ``R`` that first samples ``rst_n`` low,
  ``rb_page_ready``, ``rb_sense_ready``, ``dec_bit_ready`` and
  ``dec_llr_valid`` are low, so no transfer happens.
- A reset may last a single edge. It loads the register defaults, empties
  every queue, buffer and page set, gives back every credit and loads the
  table defaults.
- If ``E`` is the edge that first samples ``rst_n`` high, the ready outputs
  rise after ``E + 2``, and the first transfer on ``rb_page``, ``rb_sense``
  or ``dec_bit`` can happen at edge ``E + 3``.
- The decoder must be reset with ``rst_n``, because a return that started
  before the reset cannot be told from a new one.

``rst_n`` is timed as an input of the clock with the 445 ps budget of the
read-buffer ports (Timing and port budgets). The interface specification,
Reset, gives the full behaviour.

Power
-----

The block has two rails, ``VDD`` and ``VSS``, analysed at SS (0.63 V). Each
partition brings its supply out as M5 straps, and the top's mesh covers the
whole L:

- M8 straps of 2.0 um in pairs, ``VDD`` and ``VSS`` 1 um apart, at a
  10.26 um pitch, with one pair across the slices' strap middle
  (y = 69.12 um) and one across the aligner's (y = 212.76 um). The
  northmost strap, ``VDD`` at y = 272.82 um, is cut to 1.43 um, 1.07 um
  short of the north edge. The via stacks from M5 land on the straps
  (design plan, Routing and power).
- M9 straps of 1.5 um at a 5 um pitch, 1 um apart, which are the block's
  supply pins.
- Bumps with 16 um pads in six rows 50 um apart, at y = 12.76 + 50 j um
  (j = 0 to 5), one of them along the aligner's strap middle. ``VDD`` and
  ``VSS`` alternate along each row, so each rail has a bump every 50 um in
  both directions. Each pad is centred on an M9 strap of its rail and is
  kept only where that strap runs under the whole pad.

The bump file gives 39 ``VDD`` and 33 ``VSS`` bumps. Rows 0 to 2 cross the
whole width, and rows 3 to 5 the west arm:

=======  ==========  =================================  =====
rail     rows        bump centres, x (um)               bumps
=======  ==========  =================================  =====
``VDD``  j = 0 to 2  27.33 + 50 i (i = 0 to 6), 372.33  24
``VDD``  j = 3 to 5  27.33 + 50 i (i = 0 to 3), 217.33  15
``VSS``  j = 0 to 2  49.83 + 50 i (i = 0 to 6)          21
``VSS``  j = 3 to 5  49.83 + 50 i (i = 0 to 3)          12
=======  ==========  =================================  =====

Sign-off fed each bump at three points, at the row's y and 7 um either side,
on every strap of its rail under the whole pad. For most bumps these are the
strap at the centre and the straps 5 um either side. The ``VDD`` bumps at
x = 372.33 and 217.33 um have no ``VDD`` strap to the east, so they are fed
on the strap at the centre and the one 5 um west, and their pads reach
2.3 um past the east edge and 4.1 um into the notch. The chip's bumps must
land on these positions, or the drop must be analysed again with the chip's
own.

The static IR drop limit is 3% for each rail, shared out between the levels
because their drops add: 0.5% for each partition, from its own M5 pins, and
2.5% for the top, from the bumps. The top's figure is taken from the bumps
to every cell of the whole design, so it contains the partitions' own drop.
The power of each level comes from the
workload run of the testbench at SS, with 1.5 mW counted for each
fakeram_256x64 and 2.5 mW for each fakeram_256x128. Each level's power and
drop are in Figures on record.

Scan
----

Scan uses mux-D scan flops (SDFHx1), swapped in before placement and
stitched by location after placement. There are 16 chains, each with its
own pair of top ports. The lengths are those of the stitch reports of make
signoff (Figures on record):

================  ======  ==============================  ========================
level             chains  ports                           flops in each chain
================  ======  ==============================  ========================
llrc (own)        4       ``scan_in[3:0]``                945, 945, 945, 945
llrc_aligner      4       ``scan_in[7:4]``                1,062, 1,063, 1,062, 1,063
slice ``k``       2       ``scan_in[9+2k:8+2k]``          1,918, 1,919
================  ======  ==============================  ========================

``scan_out`` has the same numbering. The chains hold 23,378 flops. The longest
chain (1,919 flops) takes 9.6 us to load at 5.0 ns a bit. Shift runs with
``scan_en`` high, and every clock gate is open while ``scan_en`` is high.

The func mode holds ``scan_en`` low by case analysis. The shift mode times
it as an input at 5.0 ns, with the shift budget of 2,000 ps at each top port,
so its tree to every scan flop and every clock gate's test enable is timed
there at every level. The top drives the partitions' ``scan_en`` pins from a
buffer tree of its own. The chip must drive ``scan_en`` with the shift mode's
input budget and keep it stable around every capture edge.

In the func mode the setup paths from ``scan_in`` are false, and their hold
is timed. Each scan input reaches only the SI pin of its chain's first flop,
whose mux takes D while ``scan_en`` is low. The own check scan_inputs proves
this on the sign-off netlists.

Timing and port budgets
-----------------------

The top's ports have fixed budgets, in both directions and counted from the
mean clock arrival at the registers:

=====================================  ===============  ================  ===================
ports                                  func, max (ps)   func, min (ps)    shift, max (ps)
=====================================  ===============  ================  ===================
``rb_page_*``, ``rb_sense_*``          445              0                 2000
``dec_llr_*``, ``dec_bit_*``           310              0                 2000
``rst_n``, ``scan_en``, ``scan_*``     445              0                 2000
=====================================  ===============  ================  ===================

Inputs are driven by BUFx4_ASAP7_75t_R, and each output is loaded with 4 fF.
The one exception is the func mode's false setup path from ``scan_in``
(Scan).

The block's Liberty views carry this driver and load as pin limits, because
their arcs are scalars written at an ideal input slew and cover no slower
edge. An input's limit is the slew that the driver gives at the pin into the
block's own net, taken over the group and rounded up to 5 ps:

=====================  ===================  ====================  =====================
pins                   slew at SS (ps)      max_transition (ps)   max_capacitance (fF)
=====================  ===================  ====================  =====================
``clk``                21.3                 25                    -
``scan_en``            65.7                 70                    -
``dec_bit_data``       19.9 to 49.6         50                    -
``dec_llr_ready``      23.4                 25                    -
``rb_page_*``          15.1 to 20.0         25                    -
every other input      14.8 to 17.8         20                    -
every output           -                    -                     4
=====================  ===================  ====================  =====================

The slews were read on the top of make signoff at 8d773f8. The view writer
measures them again each time and stops if one exceeds its limit. A chip
net that is slower or more heavily loaded shows as a violation against the
views, and the block must then be timed again with that net. Within a group,
a pin whose own net is light was timed with a faster edge than the group's
limit allows (``dec_bit_data`` most, 19.9 ps against 50 ps).

The partitions' port budgets are the design plan's, Budgets before and after
rebudget. The one rebudget was made from flat timing of make signoff at
2c79358, on the sign-off netlists and SPEF of all three levels, and it moved
every group of both partitions by the rule given there. The earlier change of
the slice's ``free_count`` output to 640 ps was a correction of the first set,
made on the top's global-route estimate, and the rebudget replaced it.
Flat timing of the levels rebuilt with them (make signoff at a5594e2 on the
layouts of 8d773f8) meets setup and hold and misses 8 of the new budgets,
each with flat slack to spare, by up to 33.7 ps on the slices' ``ev_in``
setup inputs (run record make signoff at commit 8d773f8).
The hand-off carries that table beside the slice's constraint files.

The rate and the decoder:

- The block sends one codeword every 256 cycles while both read-buffer ports
  run at full rate, ``dec_llr_ready`` stays high, and the decoder returns the
  first corrected bit of each codeword within 238 cycles of that codeword's
  last LLR transfer and return beat ``j`` within 238 + ``j`` cycles
  (``DECODER_ALLOWANCE``, measured by the testbench run decoder_latency). A
  slower decoder slows the block by back-pressure only.
- ``rb_page`` must run without gaps. The next page set must arrive while the
  codeword before it is read, because every page bank is busy in every cycle.
- ``dec_llr_ready`` drives the load enable of the ``dec_llr`` output register
  directly, and ``dec_llr_valid`` rises whatever the state of ready, so a
  decoder may wait for valid before it raises ready.

The constraint files source the sign-off command's arrival helper
(``/opt/signoff/sdc.tcl``) to count port delays from the mean register
arrival. A chip flow without it must give the port delays against ``clk``
with that mean added.

Hand-off files
--------------

``make handoff`` writes one folder, ``build/handoff_release``. It builds the
levels through their own targets, or, with ``HANDOFF_REBUILD=0``, takes the
level folders as they stand and records the commit given for each.

In the table, ``P`` stands for ``llrc_slice`` and for ``llrc_aligner``.

=======================================  ======================================================================
file                                     contents
=======================================  ======================================================================
``llrc/llrc.gds``                        top GDS, with the partitions' layouts and the memories as empty cells
``llrc/llrc.lef``                        abstract of the whole block
``llrc/llrc_{ss,tt,ff}.lib``             timing model of the whole block, one corner a session, with the
                                         partitions through their own models
``llrc/llrc.v``                          top netlist
``llrc/llrc_{ss,tt,ff}.spef``            top parasitics
``llrc/llrc_{func,shift}.sdc``           top constraints in both modes
``P/P.lef``                              partition abstract
``P/P_{ss,tt,ff}.lib``                   partition timing model, one corner a session, written from the func
                                         constraints without ``set_driving_cell``
``P/P.v``                                partition netlist
``P/P_{ss,tt,ff}.spef``                  partition parasitics
``P/P_{func,shift}.sdc``                 partition constraints in both modes
``llrc_slice/llrc_slice_budgets.rst``    the slice budget table, taken from the design plan
``update_loop.txt``                      update-loop latency on the hand-off's netlists
``manifest.txt``                         each file with its make target, script, SHA-256 and commit
=======================================  ======================================================================

The kit has one set of extraction rules, so each level's SPEF carries the
same parasitics at every corner. The update loop is measured by the
workload run on the hand-off's three netlists, against the limit of 14
cycles.

Estimates and what was not checked
-----------------------------------

The memories have a typical timing view only, and the partitions reach the
top as abstracts. These figures are therefore estimates:

- every path through a memory, at every corner, timed with a 10% derate on
  the memory cells in place of the kit's corners;
- the power of every level and the IR drop, which count the memories at the
  fixed figures above and the logic from a run without cell delays, so glitch
  power is left out;
- the top's sign-off timing, which reads the partitions through their
  Liberty views. Flat timing of all levels is the reference, and its figures
  are in Figures on record. A view's setup and hold arcs at an input are
  scalars, written with an ideal input slew and without the derates inside
  the partition, so a slow slew at a partition pin is not seen at the top:
  at ``rb_page_data[258]`` the top's sign-off read 87.4 ps more setup slack
  than flat timing (run record Top closure, View against flat at the page
  crossing). The block's own views (``llrc/llrc_*.lib``) are written the same
  way. Flat timing also counts the 5% derates along the clock trunk that a
  port's reference register and the partition's capture register share,
  once late and once early, since OpenSTA gives no common-path credit to an
  input delay with a reference pin: 34.1 ps at SS on the read-buffer inputs
  into the aligner (run record Top closure, What the short crossings show).

Not checked, or not part of the hand-off:

- The partition timing models are written from the func constraints only.
- DRC ran on a sample of windows (213 of the top's 1,064), and LVS traced
  the metal to the cells' pins, since the kit has no LVS deck. The kit has
  no antenna rules and no current-density limits, so neither was checked.
- The block is not signed off: the open items are listed in Figures on
  record.

Figures on record
-----------------

Every figure below names the run that made it. All come from make signoff at
commit 2c79358 (its run record), one run from a clean checkout, whose
hand-off is release 1.0 (release notes).

==============================================  ============================================  ==============================================
figure                                          value                                         run
==============================================  ============================================  ==============================================
sign-off verdict, llrc_slice                    SIGNOFF PASS, 27 checks                       slice sign-off
sign-off verdict, llrc_aligner                  SIGNOFF OPEN, mutants (24 of 30) alone        aligner sign-off
sign-off verdict, llrc                          SIGNOFF OPEN, levels alone (the aligner's)    top sign-off
insertion delay, top's registers from ``clk``   750.7 ps at SS, 545.1 ps at TT,               top sign-off (mean arrival)
                                                428.3 ps at FF
skew between levels (aim 30 ps)                 18.6 ps at SS, 46.3 ps at FF, the aligner     own flat_timing
                                                late
flat setup at SS / hold at FF                   -82.3 ps (read-buffer inputs into the         own flat_timing
                                                aligner) / +2.7 ps
top setup at SS / hold at FF (abstracts)        +2.2 ps / +5.6 ps                             top sign-off
power at SS, llrc_slice (each of four)          20.11 mW (estimate)                           slice sign-off
power at SS, llrc_aligner                       76.04 mW (estimate)                           aligner sign-off
power at SS, the whole block                    167.77 mW (estimate)                          top sign-off
IR drop, llrc_slice (share 0.5%)                0.231%, worst rail (estimate)                 slice sign-off
IR drop, llrc_aligner (share 0.5%)              0.241%, worst rail (estimate)                 aligner sign-off
IR drop from the bumps, llrc (share 2.5%)       2.37%, worst rail (estimate)                  top sign-off
update-loop latency (limit 14 cycles)           10 cycles                                     own update_loop on the sign-off netlists
decoder allowance                               238 cycles                                    testbench run decoder_latency, 559e208
throughput                                      256 cycles a codeword                         testbench run workload, 559e208
scan chains                                     16 chains, 23,378 flops, all shift            own scan_shift on the sign-off netlists
==============================================  ============================================  ==============================================
