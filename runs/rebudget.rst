The rebudget
============

The partition port budgets were rebudgeted once, from flat timing of make
signoff at 2c79358: the sign-off netlists and SPEF of llrc_slice,
llrc_aligner and llrc, the one slice constraint set in u_slice0 to u_slice3,
in both modes at SS and FF (own check flat_timing of that run, its summary
and path reports). The figures and the rule are in the design plan (Port
budgets, Budgets before and after rebudget).

The flat summary gives the flat slack F through every port and the outside's
slack against the budget counted from the mean arrival. To see the budget as
the partition's SDC counts it, we timed each partition alone in sta on the same
sign-off netlist and SPEF with its committed SDC (both modes, SS and FF, one
session each, own build folder) and took its slack P through every port. The
outside's slack is then O = F - P. The sessions reproduce the summary's flat
column exactly (610 port figures, none more than 0.1 ps apart) and the
aligner's sign-off slacks within 0.6 ps (``rb_sense_data[93]`` hold at FF:
52.0 ps here, 52.5 ps in sign-off).

O differs from the summary's outside column because the SDC counts from the
reference register's late or early arrival and flat timing takes the top's
clock to the partition's pin the other way. On the read-buffer inputs at FF::

  rb_sense_data[93], func FF
    415.6  top reference register clock, early (u_slice1 entry_zeros[11]_reg)
     25.6  top's minimum path: 0 ps input delay, hold7229 11.4, input4428 13.6
    441.2  at the aligner's pin
    222.8  aligner clock pin, late; 218.4 ps from it to the data
    250.3  aligner's reference register, early, after its clock pin (mean 270.3)
    flat hold +24.7 ps, aligner alone +52.0 ps

The data reaches the pin 31.9 ps before the point a 0 ps minimum budget
assumes, so the 0 ps minimum was optimistic. The hold cells behind it are
needed at FF.

Rule
----

Maximum budgets are set at SS and minimum budgets at FF. Where every flat path
of a group has slack, the budget splits the window W = O + P evenly. Where a
flat path fails, the outside gets its measured path and the partition
carries the shortfall. The aligner's read-buffer handshake and framing inputs
are budgeted port by port, apart from the data buses: a first placement of the
aligner with one budget over the ``rb_page`` inputs (683 ps, set by the data's
far pin) left ``rb_page_valid`` -112.4 ps short inside, through the
``accept_count`` logic that a data bit never sees.

Before and after
----------------

Functional mode, maximum / minimum in ps, F / O / P worst over the group and
the contexts (maximum at SS, minimum at FF):

=====================================  =======  =========  ======================  ====================
group                                  before   after      max: F / O / P          min: F / O / P
=====================================  =======  =========  ======================  ====================
slice ``rst_n``, ``slice_id``          489 / 0  563 / 15   194.9 / 23.7 / 171.2    57.3 / 43.7 / 13.6
slice ``scan_in``                      489 / 0  489 / -2   no setup path           30.1 / 11.6 / 15.5
slice ``scan_out``                     489 / 0  734 / -6   21.4 / -247.4 / 242.8   64.2 / 25.1 / 37.3
slice ``ix_*``                         489 / 0  506 / -11  296.4 / 121.6 / 155.6   3.7 / -10.3 / 11.8
slice ``llr_valid``, ``llr_last``      489 / 0  506 / -37  436.7 / 201.2 / 235.5   18.2 / -30.4 / 43.7
slice ``llr_data``                     489 / 0  427 / -63  420.9 / 265.6 / 141.4   9.4 / -60.3 / 65.7
slice ``llr_pop``                      489 / 0  493 / 16   324.0 / 158.0 / 166.0   60.9 / 46.0 / 14.9
slice ``bit_*``                        489 / 0  502 / -13  250.8 / 95.7 / 122.6    18.3 / -10.1 / 15.2
slice ``free_count``                   640 / 0  465 / -16  498.4 / 422.9 / 73.2    87.4 / 26.5 / 58.3
slice ``ev_`` outputs                  489 / 0  514 / -55  166.6 / 52.0 / 102.7    41.1 / -42.1 / 67.8
slice ``ev_in_*``, credit in           489 / 0  467 / -13  164.1 / 62.0 / 18.0     4.1 / -13.4 / 13.4
slice ``bc_`` outputs                  489 / 0  461 / -51  506.4 / 277.5 / 221.3   25.4 / -38.6 / 62.9
slice ``bc_in_*``                      489 / 0  537 / -9   236.9 / 58.9 / 154.8    11.8 / -4.6 / 13.0
aligner ``rst_n``                      489 / 0  370 / -9   489.1 / 364.0 / 125.1   2.7 / -7.4 / 10.1
aligner ``scan_in``                    489 / 0  489 / -25  no setup path           15.3 / -36.4 / 13.9
aligner ``scan_out``                   489 / 0  528 / -5   72.7 / -2.9 / 75.6      93.9 / 41.2 / 51.8
aligner ``rb_page_valid``, ``_last``   480 / 0  567 / -2   -67.1 / -87.1 / 20.0    17.8 / 6.8 / 11.0
aligner ``rb_page_data``               480 / 0  683 / -11  -82.3 / -202.2 / 44.6   14.5 / -13.6 / 8.9
aligner ``rb_page_ready``              480 / 0  646 / 11   74.7 / -128.3 / 203.0   188.7 / 105.8 / 82.9
aligner ``rb_sense_valid``             480 / 0  567 / -24  -3.5 / -87.3 / 83.8     19.7 / -14.4 / 34.1
aligner ``rb_sense_cfg``               480 / 0  616 / -3   -29.9 / -136.1 / 106.2  21.7 / 7.8 / 13.9
aligner ``rb_sense_last``              480 / 0  549 / -34  24.5 / -56.9 / 81.4     13.0 / -27.4 / 40.4
aligner ``rb_sense_data``              480 / 0  624 / -24  -33.5 / -143.8 / 13.5   13.0 / -38.3 / 10.7
aligner ``rb_sense_ready``             480 / 0  557 / -36  76.3 / -39.0 / 115.3    177.5 / 52.6 / 124.9
aligner ``ix_*``                       489 / 0  465 / -25  328.6 / 175.3 / 127.9   37.9 / -12.8 / 37.9
aligner ``llr_credit``, ``ring_free``  489 / 0  357 / -21  396.1 / 330.1 / 66.0    32.9 / -9.4 / 33.0
=====================================  =======  =========  ======================  ====================

``scan_en`` keeps 489 / 0 in the functional mode, where case analysis holds
it. The shift mode's budgets (2000 / 0 before) follow the same rule on the
shift figures. ``scan_en`` goes to 3376 / 42 ps at the slice and 3180 / 58 ps
at the aligner (flat setup 1,864.6 and 1,577.3 ps, outside -443.3 and
-391.1 ps as the SDC counts it), and every other shift maximum to 2,413 to
3,567 ps, the minima as in the functional mode. The slice's port hold
margins are dropped, since the new minima carry the loss that they covered
(design plan, Port hold margins).

Pending and unchecked
---------------------

- Confirmation: the partitions rebuilt with these budgets and flat timing on
  them have not been run. Until then no group is confirmed.
- The aligner's own setup at SS on the read-buffer inputs whose flat path
  failed will miss by that failure against the new maxima, on the figures of
  the 2c79358 build (to about -183 ps on the page data, with its present hold
  delay). The flat misses themselves (-82.3 and -33.5 ps) do not change
  with a budget.
- The slice's ``scan_out`` maximum and the aligner's ``rb_page_data``,
  ``rb_sense_data`` and ``scan_in`` minima have W below zero while every flat
  path passes. Both sides are short by half of it (2.3 to 13.8 ps).
- SS hold after the rebuild is checked only by the confirming flat run. On
  the 2c79358 figures the outside falls short of several new minima at SS as
  the SDC counts it (to -70.1 ps on ``llr_data``), covered by the inside's
  hold there.
- The SDCs no longer name ``bc_gen`` and ``bc_in_gen``. Until the broadcast
  generation change removes the ports, a sign-off of the current netlist
  finds them unconstrained.
- The sign-off configuration and the new SDCs passed sign-off's sdc check
  (``signoff run --only sdc``, each in its own ``--out`` folder) on the
  databases of make signoff at 2c79358: llrc_slice 20 of 20 items,
  llrc_aligner 20 of 20 items (with electrical, 13 of 13). Slack against the
  new budgets was not judged there, since those partitions were built with
  the first set.
