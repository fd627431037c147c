Aligner read-buffer windows at sign-off
=======================================

The aligner of 346eb7d misses setup on ``rb_page_data`` (-101.7 ps at SS)
and hold on ``rb_sense_data`` (-52.9 ps at SS, -47.1 ps at FF) in its own
sign-off (run record Partitions on the new RTL and the rebudget). This record
measures each input's window on that sign-off netlist and SPEF and names
what takes it. After the sized hold delay of 346eb7d and the clock change of
e4b9567 (run record Aligner clock for the read-buffer inputs) it gives two
trials at global route and the change that followed from them, a shorter
tree with plain hold delay, routed and signed off, and the top on it.

Windows on the sign-off netlist
-------------------------------

We timed the routed aligner of 346eb7d in OpenROAD on the sign-off command's
final database and SPEF (the functional SDC read before the SPEF, propagated
clocks, on-chip variation), once at SS and once at FF. The sign-off command
reads the SPEF first; read the other way round, the port budgets take
another reference register, which at 39a8505 put the page inputs 7.8 ps
worse in setup at SS than sign-off (run record Aligner ECO: read-buffer
windows, port registers and the budget reference), so the figures below
carry a shift of that kind. For every
endpoint of a read-buffer input we took the setup and hold slack and
subtracted the delay of the sized hold cells on each path, which gives the
slack that the input would have with no hold delay at all. S is the setup
slack at SS so counted, H_SS and H_FF the hold shortfall at SS and FF. The
worst over each group:

==================  ===========  ======  ======  ======  ================
group               endpoints    S       H_SS    H_FF    S - H_SS, least
==================  ===========  ======  ======  ======  ================
``rb_page_data``    384          34.9    91.4    66.2    -18.7
``rb_sense_data``   192          68.7    48.7    46.9    31.7
``rb_page_valid``   23           -23.6   -8.9    12.1    38.5
``rb_sense_valid``  3            48.6    0.1     24.5    53.0
``rb_sense_cfg``    1            26.0    -21.2   1.6     47.2
``rb_sense_last``   1            75.6    -5.6    20.9    81.2
==================  ===========  ======  ======  ======  ================

Setup and hold at SS are timed against the same clock edges, so where the
clock of an input register moves, S and H_SS move together and their
difference stays. It is below zero at every one of the 384 page registers,
down to -18.7 ps on ``u_page_store.page_in_data[314]_reg`` (S 69.8 ps, H_SS
88.5 ps): no clock arrival and no hold delay meets both checks at SS there.
Delay that closes H_SS costs its own 5% derate twice on top.

What takes the window at SS is the clock. The budgets leave 888.8 - 683 - 11
= 194.8 ps between the outside's latest and earliest data for the page
inputs. Uncertainty takes 35 ps, the register's setup and hold times about
13 ps. The input delay counts from a reference register, and OpenSTA gives
no reconvergence credit between a reference pin and the capturing register,
so both clock paths are derated from the clock pin. At SS the
reference register ``read_region[7]_reg`` is reached at 423.1 ps early and
493.4 ps late, 70.3 ps apart, and ``page_in_data[314]_reg`` at 445.5 ps early
and 522.9 ps late, 77.4 ps apart. So 147.7 ps of the 194.8 ps go to the
early and late halves of two clock paths of about 460 ps. Each picosecond of
insertion taken off both paths gives the window about 0.3 ps.

Trial: delay cells on the input gates' clock
--------------------------------------------

Hold delay at FF costs 1.8 to 2.9 times as much at SS, so the FF shortfall
can also be taken by the clock: a capturing register that lags the mean at
SS and leads it at FF gains on both checks, if its clock path has a larger
delay ratio between SS and FF than the mean register's. An HB4xp67 takes
about 110 ps at SS and 38 ps at FF, a clock buffer 1.65 times as much at SS
as at FF. The trial, on the flow of e4b9567 (an uncommitted change, from the
same placed database, four threads, through global route):

- each of the two input gates (``u_page_store.u_page_in_gate.u_icg``,
  ``u_packet_rx.u_pin_gate.u_icg``) takes its clock from an early net of the
  free clock through HB4xp67 cells, the net and the count chosen so that the
  balance then raises the branch to the target plus a 30 ps lag at SS with
  the FF arrival predicted 30 ps ahead of the mean (the tree's reach from the
  page gate widened to 80 um, since within 40 um no net was early enough);
- the balance target leaves those registers out, so that the rest of the tree
  is not raised to them;
- the sized hold delay takes BUFx2 SLVT cells (about 18 ps at SS and 10 ps at
  FF each) at every read-buffer input, with a 3 ps margin, in place of the HB
  cells at the page inputs alone.

The CTS log::

  input gates: u_page_store.u_page_in_gate.u_icg from channel_root_reach_1_net (59.1 ps at SS)
    through 1 delay cells, predicted 18.0 ps ahead at FF
  input gates: u_packet_rx.u_pin_gate.u_icg from channel_root_net (33.3 ps at SS)
    through 1 delay cells, predicted 18.2 ps ahead at FF

Only one cell fitted at either gate, since the page registers lie 217 ps
below their gate at SS. At global route, arrivals of the input registers
against the mean of all registers (from the stage's estimate):

=====================  ==========================  ==========================
registers              e4b9567, SS / FF (ps)       trial, SS / FF (ps)
=====================  ==========================  ==========================
page input (384)       -35.1 to -15.1 / -22.2 to   +23.4 to +34.3 / +5.9 to
                       -9.7                        +14.0
sense input (192)      -35.2 to -24.7 / -23.4 to   +11.7 to +22.3 / -10.4 to
                       -15.5                       -2.3
mean of all            406.8 / 246.7               389.9 / 234.9
=====================  ==========================  ==========================

The page registers moved by +54 ps at SS and +24 ps at FF, so the delay cell
bought about 30 ps of difference between the corners, and at FF they came
after the mean, not 18 ps ahead of it as the tree's estimate predicted. The read-buffer groups at global
route, worst slack in ps (failing endpoints in parentheses):

======================  =================  =================
group, check            e4b9567            trial
======================  =================  =================
page data, setup SS     -106.6 (384)       -62.7 (383)
page data, hold FF      +12.3              -13.6
page data, hold SS      +47.6              -12.5
sense data, setup SS    +85.7              -4.9 (2)
sense data, hold FF     -41.5 (192)        +0.3
sense data, hold SS     -43.8 (192)        +3.5
page valid, setup SS    -10.1 (1)          -15.7 (1)
======================  =================  =================

==================================  =================  =================
global route, end                   e4b9567            trial
==================================  =================  =================
setup WNS / TNS at SS (ps)          -106.8 / -32,170   -65.9 / -13,393
hold WNS at SS / FF (ps)            -45.4 / -42.5      -11.0 / -11.1
worst port register, SS (ps)        -35.2              +44.8 (ix_data[53])
cells / SLVT cells                  26,174 / 3,337     29,065 / 7,404
==================================  =================  =================

The sense inputs come within 5 ps of closing. The page inputs miss setup and
hold together, as their window at SS says they must. The trial also breaks
two limits: 4,312 SLVT buffers take the SLVT share to 25.5% (limit 25%),
and an ``ix_data`` output register lies 44.8 ps after the mean (limit 44.4
ps). It was stopped before detailed routing, and none of it was committed.

Trial: how far the tree can shrink
----------------------------------

The balance raises every early branch to a late quantile (0.95) of the
registers' arrivals, so the latest branches set the whole tree's insertion.
A second trial, main's flow with the quantile at 0.75 and nothing else
changed, took the target from 397.7 to 319.5 ps and the mean at SS from
388.2 to 325.6 ps after repair, but 35 late units found no earlier net in
reach, the page input registers among them, which then lay up to 82.0 ps
after the mean (limit 44.4 ps):

  balance pass 6: target 319.5 ps, registers 281.4 to 407.5 ps, 0 early and 35 late units, 8 moved

At global route it ended at setup -238.0 ps at SS and hold -29.0 ps at FF,
with the page input registers 86.4 ps after the mean at SS. The late
branches have to be made shorter, not moved.

The change: a shorter tree and plain hold delay
-----------------------------------------------

The late branches were the ones up the pair channels. A channel's tap stood
at the mouth and the tree builder grew its tree from there, up to 110 ps below
the tap at SS for the 128 page registers at the channel's north end, and the
root reached the middle of the band through a chain of two buffers from a
clock pin near the south edge's west end (56 ps at SS). Commit 7f714ea:

- ``flow/floorplan_aligner.tcl``: the clock pin stands in the middle of the
  south edge, between the two halves of the index pins. The root buffer then
  drives the band's two halves without a reach chain.
- ``flow/channel_clock.tcl``: the tap at a channel's mouth drives a head
  buffer at the middle of the branch's registers in that channel (where it
  lies more than 20 um up), and the tree builder grows the tree from the
  head.
- ``flow/settings/llrc_aligner.tcl``, ``flow/backend.tcl``: every endpoint of
  the read-buffer inputs takes BUFx2 SLVT cells as hold delay, a cell a round
  while it falls short of a 3 ps margin at either corner.
- ``flow/global_route.tcl``: the nets of the cells sized there have no route
  while they are sized, which made the sizing add one or two cells too many
  at the page inputs (``rb_page_data[63]``: 21.4 ps of hold slack at FF left
  behind four cells). Once every net is routed, each cell whose delay the
  hold slack covers with the margin left goes. ``remove_buffers`` refuses
  these cells (``RSZ-0097``, a warning only), so they are removed through the
  database.
- ``flow/eco.tcl``: the ECO stage's own removal of surplus delay and its move
  of a delay cell for setup used ``remove_buffers`` too, and so left the
  cell in place wherever it was refused (15 refusals in the aligner's ECO at
  346eb7d). Both now remove through the database, and the surplus check
  covers every sized input with the 3 ps margin.

From the synthesis of e4b9567's build, placed again since the pin moved,
four threads, through global route (the first column is e4b9567's own):

==================================  ================  =================  =================
global route, end                   e4b9567           pin and heads      and BUFx2 SLVT
==================================  ================  =================  =================
balance target at the tree (ps)     397.7             360.2              360.2
register mean, SS / FF (ps)         406.8 / 246.7     366.2 / 220.7      366.3 / 221.1
memories' clock at SS (ps)          278.9 to 308.4    236.3 to 254.9     237.1 to 257.4
setup WNS / TNS at SS (ps)          -106.8 / -32,170  -87.0 / -23,062    -40.7 / -6,868
hold WNS at SS / FF (ps)            -45.4 / -42.5     -38.6 / -39.2      +14.3 / -2.3
page data setup at SS (ps)          -106.6            not read           -40.1
sense data setup at SS (ps)         +85.7             not read           -0.4
SLVT cells / all cells              3,337 / 26,174    not read           5,971 / 28,157
global route overflow               0                 0                  0
==================================  ================  =================  =================

With 40 ps less insertion at SS the page window at SS is open again: the least
S - H_SS over the page registers at global route is +19.6 ps, where it was
below zero on every page register before. In the last column the sized cells
still carried the surplus of the unrouted nets. Removing it on that database,
in a session of its own, took out 406 cells and moved the page data to -24.4
ps of setup at SS with +1.4 ps of hold at FF, and the sense data to +11.2 and
+1.3 ps. The page data are then held by the 10 ps steps of the delay cell at
FF: a register short of 12 ps at FF takes two cells and 36 ps at SS.

Routed
------

Commit 7f714ea was built from the placed database of the last column above
through the final database and views, with eight route threads (stage times:
tree 63 s, repair 107 s, global route 493 s, detailed route 1462 s, ECO 1186
s). Its global route stage removed 148 surplus cells once every net was
routed. The ECO stage first stopped on a sized cell whose load is the next
cell of its chain, not an endpoint (``no setup path to the load of
port_hold_eco_1_112166``); it now lists such a cell and leaves it (commit
39a8505), and the stage was run again from the same routed database with
that commit's scripts. The global route script of that build lacks the later
guard that keeps the slice's stage unchanged, which does not change what the
aligner's stage does.

=================================  =====================  =====================  =====================
aligner                            346eb7d, final         7f714ea, routed        39a8505, final
=================================  =====================  =====================  =====================
setup WNS / TNS at SS (ps)         -101.7 / -1,435        -32.3 / -6,658         -29.4 / -3,511
hold WNS at SS / FF (ps)           -52.9 / -47.1          +12.2 / -6.9           -7.8 / -7.0
register mean, SS / FF (ps)        not read               not read               351.2 / 212.9
worst port register, SS (ps)       not read               not read               -46.3
memories' clock at SS (ps)         not read               not read               223.5 to 241.3
SLVT cells / all cells             4,434 / 27,101         not read               5,871 / 28,152
=================================  =====================  =====================  =====================

.. image:: llrc_aligner_39a8505.png

The aligner of this build, drawn from its GDS by the flow's layout_image.py:
the twelve banks, the page pins on the north edge over the pair channels, the
sense pins on the west edge and the logic along the south strip.

The first column is the aligner's own sign-off at 346eb7d, the others the
flow's final report (the same OpenSTA on the extracted layout, which at
346eb7d read the sign-off's figures). The ECO round upsized 2,518 cells on
the page paths and removed one surplus delay cell, and the hold of the page
inputs at FF then left no more to take out.

The aligner's sign-off of that build (``signoff run signoff/llrc_aligner.toml
-j 8 --record``, in a folder of its own)::

  fail setup/func/SS -0.029364 ns (at least 0), rb_page_data[100] to u_page_store.page_in_data[100]_reg/D;
       370 of 9426 endpoints miss, by 3.511 ns in all
  fail hold/func/SS -0.007819 ns (at least 0), u_page_store.g_set[1].g_page[4].u_word_gate.enable_reg/QN to
       g_shifter[3].u_shifter.word0[35]_reg/SI; 1 of 9426 endpoints miss
  fail hold/func/FF -0.007025 ns (at least 0), (the same scan link)
  fail port_skew/func/SS/clk 0.046292 ns (at most 0.04444), u_page_store.page_in_data[343]_reg/CLK at 0.3049,
       mean 0.3512; 27 of 1004 port registers over
  fail pending/* nothing fails under the pending row llrc_aligner:record: remove the row
  SIGNOFF FAIL llrc_aligner (not signed off): 25 passed; failed: clocks, record; open: slack

Every other check passes, mutants, gatesim, DRC, LVS and IR drop (0.264% on
VDD) among them. The sense inputs and the other read-buffer inputs meet both
checks. The one hold miss is a scan link that the single ECO round left; the
port register skew comes from the page lead of 45 ps, which extraction
widened to 46.3 ps.

The top on the new aligner
--------------------------

The top of commit 87828af was built through global route on this aligner's
views and the slice's views of 346eb7d, in a build folder of its own, and
``scripts/crossing_timing.sh`` then timed the read-buffer crossings flat on
the top's global-route estimate and the partitions' extracted views. The
script had stopped since flat timing began to read a design kind
(``can't read "::env(FLAT_DESIGN)"``), and now sets it. Its summary::

  func SS: setup WNS 1.7 ps, hold WNS -7.8 ps; worst slew at an aligner pin 297.6 ps (rb_page_data[337]), 0 over 320 ps
  group             pins      slew  over     setup below      hold below
  rb_page_data       384     297.6     0      41.1     0      25.0     0
  rb_sense_data      192      14.9     0     102.8     0      42.1     0
  func FF: setup WNS 159.6 ps, hold WNS -7.2 ps; worst slew at an aligner pin 290.7 ps (rb_page_data[337]), 0 over 320 ps
  rb_page_data       384     290.7     0     160.1     0       2.6     0
  rb_sense_data      192       7.9     0     257.0     0       4.1     0

Every read-buffer group meets setup and hold in flat timing there, and no
aligner pin sees more than 320 ps of slew. The worst flat hold, -7.8 ps at
SS and -7.2 ps at FF, is the aligner's own miss inside. The top's own
global-route report reads setup -3.4 ps at SS and hold -5.9 ps at FF on the
views, with 273 overflowed gcell edges. Its register means lie within 20.6
ps at SS (top 663.7, aligner 667.5, slices 646.9 to 652.0 ps), and the
top's insertion fell with the aligner's from 750.7 ps at 2c79358.

The aligner's own sign-off still misses ``rb_page_data`` by the figure above,
because its budget (683 ps) is the outside path that flat timing measured at
2c79358, and the budgets do not move again. In flat timing on this layout the
outside leaves the page inputs 41.1 ps of setup. The top was not routed.

Conclusion
----------

Four attempts have not closed the read-buffer data windows: the sized HB
delay of 346eb7d (routed and signed off), the tree splits and input leads of
e4b9567 (global route), the delay cells on the input gates' clock (global
route), and the shorter tree with plain hold delay of 7f714ea (routed and
signed off). The last closes the sense inputs and takes the page inputs from
-101.7 to -29.4 ps at SS. The page data are held by two things: the window
at SS, which the shorter tree opened by about 40 ps but which still leaves
little once a delay cell's 10 ps step at FF is paid for twice at SS, and
their registers' lead, 46.3 ps ahead of the mean at SS once extracted, over
the 44.4 ps that a port register may lie from it. A lead of 40 ps in place
of 45, built through the tree from the same placed database, gave a tree
identical to this one (the same report at the end of the tree stage),
because the page branch arrives early of itself and lies within the
balance's 10 ps tolerance of either target; it was dropped. The lead has to
be taken back at the page branch itself, and the rest of the tree made
shorter where it is still late.

Not run
-------

- The trials were not routed, extracted or signed off; their figures are
  the global-route stage's estimates.
- The window table was measured on the aligner alone. Flat timing of the
  top with this aligner was not run.
