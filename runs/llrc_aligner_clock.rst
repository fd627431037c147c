Aligner clock: nets above the taps
==================================

The routed aligner of flow 33ad4f8 missed 105 ps of setup and 52 ps of hold
at its read-buffer input registers (Aligner route). On its routed database
the clock path to ``u_page_store.page_in_data[146]_reg`` showed why::

  channel_stretch_2/Y (BUFx12f)     17 loads  109.7 fF  121.5 ps
  u_page_store.u_page_in_gate.u_icg/GCLK        2.0 fF   90.5 ps
  channel_driver_..._page_in_gate_u_icg/Y    84.0 fF   31.4 ps
  channel_tap_..._page_in_gate_u_icg_1_channel/Y  1.8 fF  119.5 ps

The nets above the taps were long and heavily loaded, and most of their delay
was wire. The tree builder had moved taps up to the first buffer of their
trees (the page-in gate's tap in channel 2 stood at y = 94.5 um, so its driver
net spanned 222 um), and a gate whose registers all lay in one channel stayed
up that channel, with the stretch net running up to it. Wire delay is the same
at both corners, so at FF the aligner's mean clock was 0.65 of its SS figure
against about 0.56 for the top's cells, and a top balanced at SS saw the
aligner 70 ps late at FF (Top route, band height).

Commit e69ef77 changes the clock build:

- a branch whose registers lie in one channel gets a tap at the channel's
  mouth, with its gate beside it in the band;
- the root, stretch and driver nets are split along the band into parts of at
  most 40 um (``clock_net_span``), a far driver reaching the middle of its
  loads through a chain of buffers (20 buffers in all);
- every cell above the taps goes back to its place once the tree is built;
- the balance step no longer moves a late unit onto a net across a memory
  column in the gap between the bank rows (two such moves had given 79 and
  92 um nets with 59 and 83 ps of wire).

Every net above the taps then has at most 12 ps of wire, against up to 74 ps.
The figures below are the global route stage's, from a build of the aligner
alone in a folder of its own, started from the placed database of flow
33ad4f8:

=====================================  =================  =================
global route stage, end                flow 33ad4f8       flow e69ef77
=====================================  =================  =================
setup WNS / TNS at SS                  -167.4 / -1812 ps  -104.0 / -968 ps
hold WNS at FF (TNS)                   -52.5 ps (-4098)   -0.6 ps (-0.7)
registers at SS                        373 to 520 ps      448 to 484 ps
registers at FF                        223 to 371 ps      271 to 299 ps
FF mean over SS mean                   0.662              0.612
slew violations                        69                 31
stage time                             2007 s             428 s
=====================================  =================  =================

At the stage's start (before repair) the spread at SS was 48 ps and setup
-323.8 ps, worse than -213.5 ps before: a hold buffer from the placement
repair drove 42 fF on ``rb_page_data[260]`` with 328 ps of delay, which the
stage's repair then took back. The mean clock at SS rose from 408 to 460 ps
with the extra buffer levels.

Two further steps were tried and dropped: a second balance on the global
routes before repair reached 25 ps of spread at the start, but the repair
then stopped, first on EST-0104 (inconsistent parasitics) and then on
DRT-9419 inside repair_timing, which was not solved; and buffer chains up the
channels for the memories' clocks. The memory clock selection in flow/cts.tcl
compares its 20 um reach with a distance in database units, so every memory
takes the nearest net whatever its arrival; the memories are clocked at 409 to
497 ps at SS against a register mean of 460, not the intended 60 ps ahead.
That is not yet fixed.

Routed build
------------

Commit eb161df (the rework, with the balance rule held to the aligner) was
built from an empty folder through detailed routing, with 4 threads for the
router (81 minutes, 13 GB, no violation left). Its global route stage ended
worse than the trial's: setup -295.5 ps at SS and -188.4 ps at FF, on one
input, ``rb_page_data[301]``, whose port drove 43.6 fF of wire to the first
buffer (214 ps) and a second wire of 249 ps to ``page_in_data[301]``. The
clock held: registers 448 to 486 ps at SS and 271 to 301 ps at FF.

The ECO stage's first extraction of the routed database (commit 07a78da)
measured it against the aligner on record:

==========================  ====================  ====================
routed, extracted           flow 33ad4f8          flow eb161df
==========================  ====================  ====================
setup WNS / TNS at SS       -105.0 / -1723 ps     -136.2 / -1748 ps
setup WNS at FF             +64.1 ps              -39.3 ps
hold WNS / TNS at FF        -51.5 / -2775 ps      -10.6 / -319 ps
hold WNS at SS              0.0 ps                +9.0 ps
slew violations             45                    90
==========================  ====================  ====================

The rework removed most of the hold misses, which came from the clock, but
not the setup misses of the read-buffer inputs, which come from their long
unbuffered wires across the bank columns. Its ECO round added 353 cells and
then stopped three times in detailed routing (389, 584 and 2,535 s) on
DRT-1231 at the scan enable pin of a flop that the round had not touched
(``g_shifter[0].u_shifter.neighbor[14]_reg/SE``, then
``word_region[71]_reg/SE``), each time after destroying the named net's wire
and routing again, and the stage failed after its third attempt. The rework
therefore has no final database, GDS or sign-off run yet. The next steps are
a buffer at each read-buffer input near its pin (the plan registers them
there), the memory clock reach in microns, and an ECO route that destroys
every wire and keeps the guides when DRT-1231 comes back.
