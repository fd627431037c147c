Flat timing: pin slew and the views
===================================

Flat timing now also reports, for every partition pin group in every
context, the worst slew on the nets through the pins and the top's own slack
on the partition's Liberty view beside the flat slack. A slew above the
specification's 320 ps, or above the ``max_transition`` that the view
declares, fails the check. The gap between flat and view slack is a figure
only.

The slew of a pin group is the worst over the leaf pins of its nets, inside
the partition and in the top. A top net that reaches several slices counts
each slice's cells at that slice's own pins. The view slack comes from a
second sta session for each mode and corner, in which the top reads the
partitions as their views of that corner, as its sign-off does.

Run
---

We ran ``scripts/flat_timing.sh`` of commit 5cdfac5 on the sign-off netlists
and SPEF of make signoff at 2c79358, in both modes at SS and FF, two sessions
at a time. The views were those of the same build written again by
``flow/abstract.tcl`` with the provisional pin limits (320 ps and 40 fF on
every pin). Apart from the two attributes they equal the release's views line
for line (``diff`` at SS and FF, both partitions).

.. code-block:: sh

   R=<build of make signoff at 2c79358>
   env NETLIST_llrc=$R/signoff/llrc/layout/final.v SPEF_DIR_llrc=$R/signoff/llrc/parasitics \
     NETLIST_llrc_slice=... SPEF_DIR_llrc_slice=... NETLIST_llrc_aligner=... SPEF_DIR_llrc_aligner=... \
     VIEW_DIR_llrc_slice=<views> VIEW_DIR_llrc_aligner=<views> REQUIRE_FINAL=0 FLAT_JOBS=2 \
     OUT_DIR=build/own/flat_timing scripts/flat_timing.sh

The flat figures repeat the release's own flat run exactly. The verdict line:

.. code-block:: text

   flat_timing: FAIL setup -82.3 ps, hold 2.7 ps, skew 18.6 ps in func 18.6 ps in shift, pin slew 368.6 ps,
   flat and view slack over 10 ps apart in 434 (setup) and 456 (hold) of 610 pin groups; setup -82.3 ps in
   func SS; 57 budget misses, worst -420.4 ps for u_slice3 setup in at scan_en in shift SS; 6 slew misses at
   partition pins, worst 368.6 ps at u_slice3 ix_data over 320 at u_slice3/hold9023/A in shift SS

Slew at the partition pins
--------------------------

Two pin groups miss the 320 ps limit. Both are long top nets that end at a
hold buffer or port buffer inside the partition. The misses are the same in
the shift mode.

==========  ================  =========  =========  ====================
context     pins              SS (ps)    FF (ps)    worst leaf pin
==========  ================  =========  =========  ====================
u_slice3    ``ix_data``       368.6      270.9      ``hold9023/A``
u_aligner   ``rb_page_data``  348.3      336.2      ``input7025/A``
==========  ================  =========  =========  ====================

The worst group of each other context at SS is ``ix_data`` of u_slice2
(304.2 ps), ``llr_data`` of u_slice1 (257.8 ps, at the top's capturing flop)
and ``bit_fail`` of u_slice0 (193.8 ps).

Neither miss was seen before. The partition's own sign-off drives its inputs
with a BUFx4 on a short net, and the top's sign-off read views without pin
limits. The view's setup and hold constraints are scalar (all 3,260 of them
at SS), so the top's timing on the view also ignores the slew at the pin.

The top on the views
--------------------

The view reads more setup slack than flat timing on most partition inputs.
The largest gaps at SS (view less flat):

==========  ===================  ==========  ==========  =========  =========
context     pins                 flat (ps)   view (ps)   gap (ps)   pin slew
==========  ===================  ==========  ==========  =========  =========
u_aligner   ``rb_page_data``     -82.3       +4.6        86.9       348.1
u_aligner   ``rb_page_valid``    -67.1       +5.6        72.7       120.2
u_slice2    ``ix_data``          335.1       406.5       71.4       304.2
u_slice3    ``bc_in_entry``      236.9       300.2       63.3       246.6
u_aligner   ``rb_sense_data``    -33.5       +9.2        42.7       14.0
u_aligner   ``rb_sense_valid``   -3.5        +37.6       41.1       13.1
==========  ===================  ==========  ==========  =========  =========

Over the pin groups of each kind, in the functional mode, the gap (view less
flat) spans:

================  ===============  ===============  ==============  ==============
pins              setup, SS (ps)   hold, SS (ps)    setup, FF (ps)  hold, FF (ps)
================  ===============  ===============  ==============  ==============
slice inputs      -56.7 to +71.4   -101.5 to +17.4  -33.3 to +43.9  -31.9 to +10.7
slice outputs     -16.3 to +1.2    +17.1 to +40.0   -23.0 to +2.1   +7.8 to +28.3
aligner inputs    +31.1 to +86.9   +4.2 to +28.8    +4.6 to +84.0   -11.1 to +17.1
aligner outputs   -16.5 to -2.3    +26.8 to +42.7   -22.9 to +1.2   +12.9 to +37.2
================  ===============  ===============  ==============  ==============

On every partition output the view reads 8 to 43 ps more hold slack than flat
timing, so the top's own hold check on those paths is the optimistic one. On
inputs the gap runs both ways. Its extremes are the hold of ``ev_in_valid``
into u_slice3 at SS (101.5 ps less on the view) and the setup of ``ix_valid``
into u_slice2 at SS (56.7 ps less).

The top's sign-off in make signoff at 2c79358 reported +2.2 ps on
``rb_page_data[31]``. The view session of this run gives +4.6 ps as the worst
of the group. We did not trace the 2.4 ps between the two, nor the cause of
each gap. The high-slew inputs have large gaps, but the ``rb_sense`` inputs
have 13 ps of slew and still read 41 ps better on the view.

Pin limits at the top
---------------------

A session of the top on these views at SS, in the functional mode, with
``report_check_types -max_slew -max_capacitance -violators``, flags the two
slew misses above at the partitions' pins, as the top's sign-off would:

.. code-block:: text

   u_slice3/ix_data[18]                  320.0  368.5  -48.5 (VIOLATED)
   u_slice3/ix_data[17]                  320.0  350.0  -30.0 (VIOLATED)
   u_aligner/rb_page_data[326]           320.0  348.1  -28.1 (VIOLATED)
   u_slice3/ix_data[15]                  320.0  342.4  -22.4 (VIOLATED)
   u_slice3/ix_data[16]                  320.0  328.3   -8.3 (VIOLATED)

As the bad case, a copy of the aligner's SS view with ``max_transition : 5``
on ``rb_sense_valid`` and ``max_capacitance : 2`` on ``ix_valid`` adds both
pins:

.. code-block:: text

   u_aligner/rb_sense_valid                5.0   13.1   -8.1 (VIOLATED)
   u_aligner/ix_valid                      2.0    8.5   -6.5 (VIOLATED)

No output of either partition comes near 40 fF (35.8 fF at most). The
sign-off command itself was not run on these views.

Bad cases
---------

Both bad cases of the check were run on the same netlists and views, in the
functional mode at SS, and failed with the lines of their ``expected.txt``.
The slew case (``flat_timing_slew_bad``) gives the slice's index controls a
declared limit of 5 ps:

.. code-block:: text

   181.8 u_slice3 ix_last over 5 at u_slice3/hold9361/A in func SS
   139.4 u_slice3 ix_valid over 5 at u_slice3/hold8740/A in func SS

Not run and open
----------------

- The slew misses are not repaired. Whether the top's repair stages fix them
  once the views carry the limits was not tried, since no build of the top
  was run.
- ``make own-bad-cases`` was not run as a whole, since this build folder has
  no netlists of its own. The two flat timing cases were run by hand with
  the command lines of ``flow/own.mk``.
- In the hold check of the ``dec_`` outputs, OpenSTA times the reference
  register of the output delay early, like the launch, where a capture would
  be timed late (run record Clock insertion and derate). We did not settle
  whether the top's hold at those ports is optimistic by that derate.
