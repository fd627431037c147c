Aligner ECO: read-buffer windows, port registers and the budget reference
=========================================================================

The aligner built at 39a8505 (run record Aligner read-buffer windows at
sign-off) missed setup at SS on ``rb_page_data`` by 29.4 ps at 370 endpoints,
hold on one scan link by 7.8 ps, and the port register skew limit by 1.9 ps.
This record measures each read-buffer endpoint's window on that build's
sign-off database, finds why the ECO stage did not use it, and gives the ECO
stage's changes of f159a55 and their result on the same routed database.

Windows on the sign-off database
--------------------------------

Sessions in OpenROAD on the sign-off command's final database and SPEF of
that build, one corner each, read the SPEF before the functional SDC, as the
sign-off command's own timing session does, and so chose the same reference
register for the port budgets (``g_shifter[5].u_shifter.word0[5]_reg`` at
SS); ``rb_page_data[100]`` then reads -29.4 ps, sign-off's figure. For every
endpoint of a read-buffer input: setup at SS, hold at SS and FF, and two
windows, the setup plus hold slack at SS (which no delay on the data path
changes) and the setup at SS plus 1.8 times the hold at FF (1.8 being a
BUFx2 SLVT's delay at SS over its delay at FF, so the room that the data
delay has across the corners). Least, median and largest over the page data
endpoints (ps):

==========================================  =======  =======  =======
``rb_page_data``, 384 endpoints             least    median   largest
==========================================  =======  =======  =======
setup at SS                                 -29.4    -8.3     +2.2
hold at SS                                  +16.2    +27.4    +47.2
hold at FF                                  +1.9     +9.4     +22.6
setup + hold at SS                          +17.0    +19.2    +21.0
setup at SS + 1.8 x hold at FF              -0.1     +9.4     +18.4
==========================================  =======  =======  =======

Both windows are open at all but one endpoint: the misses are delay that the
inputs carry beyond their hold need. The sense data inputs met setup (least
+0.5 ps) with windows of +56.7 and +27.9 ps at least.

Why the ECO stage left that delay
---------------------------------

The ECO stage read the SDC before the extracted SPEF, so ``at_mean_arrival``
chose the register nearest the mean of a clock without wires. Timed that
way, the same database reads ``rb_page_data[100]`` at -37.2 ps, 7.8 ps worse
in setup and better in hold than at sign-off. The stage's own removal of
surplus delay also stepped only in whole BUFx2 cells (18 ps at SS, 10 ps at
FF), which the windows above are too narrow to take at most endpoints, and
the setup repair before it had sized many of those cells up to BUFx3, BUFx4f
and BUFx6f (faster, so more cells were needed for the same hold). The run
record Aligner read-buffer windows at sign-off measured its windows with the
SDC read before the SPEF as well, so its figures carry the same shift.

What else the windows pay for
-----------------------------

From the SEQ libraries' tables at 10 ps slews, a page register's setup at SS
plus 1.8 times its hold at FF: SDFHx1 LVT 25.1 + 1.8 x 4.4 = 32.9 ps, SDFHx1
SLVT 22.2 + 1.8 x 2.1 = 26.1 ps. The SLVT twin has the same size, pins and
obstructions (the LEF macros differ only in their implant layers), so it
swaps in place on a routed block and gives every page window about 7 ps.

The 27 port registers over the skew limit at SS (46.3 ps early against
44.4) all hang from leaf buffers of the page branch of one channel
(``channel_head_u_page_store_u_page_in_gate_u_icg_3``). A BUFx12f from LVT
to RVT takes 4.8 ps more at SS and 2.0 ps more at FF (the INVBUF tables),
which moves those registers later by more at SS than at FF: setup at SS
gains about 4.6 ps, hold at FF loses about 2.1 ps.

The ECO stage's changes (f159a55)
---------------------------------

- The constraints are read once the extracted SPEF is in, so that the
  budgets' reference register is chosen on the extracted clock. With both
  corners loaded it is the register nearest the mean at both, which need not
  be sign-off's choice at one corner; the stage reports it.
- A port register further than the port skew limit less 2 ps from the mean
  at any corner gets its leaf clock buffer swapped for the next slower
  threshold-voltage twin (faster, for a late register), up to three passes.
- The registers behind the sized inputs whose setup slack is below 10 ps take
  their SLVT twin.
- Each read-buffer endpoint short of setup has its delay chain fitted: a
  cell out where the hold slack covers its delay with the 3 ps margin and 1
  ps left at every corner; else a faster twin of a chain cell where the timed
  result keeps the margin; else a cell out and the cells left stepped to
  slower twins, timed, until the margin is back, kept only where setup gains
  2 ps or more (undone otherwise).
- A scan input whose hold slack is under 3 ps after the general hold repair
  takes a BUFx2 SLVT at its pin, up to three passes.
- A cell swapped for its threshold-voltage twin keeps its nets' wires.

Result on the route of 39a8505
------------------------------

The ECO stage of the commit before f159a55 (the same changes without the
scan input step and with shorter report lines), run by hand on the aligner's
``route.odb`` of 39a8505 with three route threads, read the reference
register ``ring_credits[4]_reg`` and reported::

  route SS: setup WNS -31.2 ps, TNS -6220.9 ps, hold WNS 12.2 ps, TNS 0.0 ps
  route FF: setup WNS 56.9 ps, TNS 0.0 ps, hold WNS -3.5 ps, TNS -4.0 ps
  round 1, pass 1: worst port register 47.2 ps from the mean clock arrival (limit 44.4 ps)
  round 1, pass 2: worst port register 42.4 ps from the mean clock arrival (limit 44.4 ps)
  round 1: 16 clock buffers of port registers swapped to a twin
  round 1: 400 registers of the sized inputs swapped to their SLVT twin
  round 1: read-buffer windows: 249 endpoints short of setup, 182 cells out,
    0 faster twins, 64 trades, 3641.7 ps of setup gained in all
  round 1: 0 DRC violations after detailed route, 0 antenna violations
  round 1 SS: setup WNS -12.2 ps, TNS -163.2 ps, hold WNS -7.9 ps, TNS -7.9 ps
  round 1 FF: setup WNS 67.8 ps, TNS 0.0 ps, hold WNS -7.1 ps, TNS -7.1 ps

against the previous ECO stage's -28.3 ps and -3122.8 ps on the same
database. Timed again with the SPEF first (a session of ours, reference
``prev_class_map[1]_reg``), 74 page data endpoints miss, the worst
``page_in_data[150]`` at -12.4 ps with hold slack 34.0 ps at SS and 16.1 ps
at FF behind three BUFx3 SLVT cells of 8.7 to 10.1 ps at FF: one of them now
fits the removal rule, which the fit, timed before the detailed route with
another reference register and other wires, did not see. The port registers
lie within 41.9 ps of the mean at SS. The scan link kept its -7.9 ps. Its cause,
from the databases: on ``route.odb`` the net ``_00624_`` from
``enable_reg/QN`` reaches the scan input and two NAND2 inputs, and its hold
at SS is met (+12.2 ps is the stage's worst hold at SS there). The ECO
round's slew repair puts a buffer (``wire12164``) in front of the NAND2
inputs, which leaves the scan input alone on a 0.1 ps wire. Within the round
the net keeps the SPEF of its old, longer route, so neither the hold repair
nor the scan input step sees the miss; it appears only once the round is
routed and extracted. On that database, the scan input step alone (a
session of ours, the new nets without wires) put one cell at
``g_shifter[3].u_shifter.word0[35]_reg/SI`` and took the worst hold to +3.2
ps at SS and +0.7 ps at FF. A second round would see it.

A second round, by hand
-----------------------

The ECO stage of f159a55, run by hand a second time with the first round's
``eco.odb`` as its routed database (three route threads; a session of its
own, so it chose its reference register again, ``prev_class_map[1]_reg``,
where rounds within one session keep the first one)::

  route SS: setup WNS -12.4 ps, TNS -181.7 ps, hold WNS -7.9 ps, TNS -7.9 ps
  route FF: setup WNS 67.1 ps, TNS 0.0 ps, hold WNS -7.1 ps, TNS -7.1 ps
  round 1: read-buffer windows: 44 endpoints short of setup, 30 cells out,
    0 faster twins, 13 trades, 660.0 ps of setup gained in all
  round 1: 0 cells at scan inputs short of the hold margin
  round 1 SS: setup WNS -1.5 ps, TNS -3.6 ps, hold WNS -2.7 ps, TNS -2.7 ps
  round 1 FF: setup WNS 69.3 ps, TNS 0.0 ps, hold WNS -4.3 ps, TNS -7.4 ps

The general hold repair now covered the scan link (it met hold in our timing
of the result). Timed again with the SPEF first: setup misses at 7 page data
endpoints, -1.5 ps at worst (``page_in_data[263]``), and hold at three,
``page_in_data[202]`` (-2.7 ps at SS, -4.3 ps at FF), ``[40]`` (-3.0 ps at
FF) and ``[74]`` (-0.2 ps at FF). At ``[202]`` the fit took out one of two
BUFx6f SLVT cells with 14.4 ps of hold slack at FF against the cell's 9.8
ps, and the routed result lost 18.7 ps of hold at FF, 8.9 ps more than the
cell's delay: the input buffer and the cell left came out 2.4 ps faster at
FF on their new routes, which the round had timed on the old SPEF, and the
other 6.5 ps are not traced.
Each round thus leaves fewer endpoints to the next, and the misses it
leaves are of a few ps either way.

Three rounds in one session
---------------------------

The ECO stage of f159a55 with ``eco_rounds 3`` (the settings changed in a
separate worktree), run by hand on the aligner's ``route.odb`` of 39a8505
with four route threads, in 6752 s; the reference register is the first
round's (``ring_credits[4]_reg``) throughout::

  round 1 SS: setup WNS -12.2 ps, TNS -163.2 ps, hold WNS -7.9 ps, TNS -7.9 ps
  round 1 FF: setup WNS 67.8 ps, TNS 0.0 ps, hold WNS -7.1 ps, TNS -7.1 ps
  round 2: read-buffer windows: 36 endpoints short of setup, 24 cells out,
    0 faster twins, 9 trades, 526.2 ps of setup gained in all
  round 2 SS: setup WNS -4.9 ps, TNS -15.0 ps, hold WNS -2.1 ps, TNS -2.1 ps
  round 2 FF: setup WNS 70.1 ps, TNS 0.0 ps, hold WNS -3.9 ps, TNS -4.7 ps
  round 3: read-buffer windows: 8 endpoints short of setup, 4 cells out,
    0 faster twins, 2 trades, 86.4 ps of setup gained in all
  round 3 SS: setup WNS -4.7 ps, TNS -7.1 ps, hold WNS 5.8 ps, TNS 0.0 ps
  round 3 FF: setup WNS 70.3 ps, TNS 0.0 ps, hold WNS -1.2 ps, TNS -1.2 ps

Timed in sessions of ours as the sign-off command times, one corner each
with the SPEF read first (reference ``g_shifter[5].u_shifter.word0[10]_reg``
at SS, ``read_region[28]_reg`` at FF): setup -6.9 ps at SS with 70 endpoints
below zero (-94.5 ps in all), hold +3.3 ps at SS and -1.7 ps at FF (two
endpoints). The aligner's settings now ask for three rounds. No sign-off run
was made on this database.

Not closed
----------

- Within a round, a net that the repair changes keeps the SPEF of its old
  route, so the round's own checks after the repair time it on stale
  parasitics.
- The page data inputs still miss setup at SS after three rounds, by 6.9 ps
  in our timing, and two page inputs miss hold at FF by up to 1.7 ps. The
  stage's reference register, chosen at both corners, lies about 2 ps from
  sign-off's at SS, which reads setup that much worse than the stage; the fit
  aims at 0 ps of setup and so leaves that much short.
- The sign-off run of make signoff at f159a55 took the aligner with one
  round (its settings then): setup -14.6 ps at SS (124 endpoints), hold on
  the scan link -7.9 ps at SS, -9.1 ps at TT and -7.1 ps at FF, port
  register skew 41.9 ps (met).
- The top's ECO stage reads its constraints before its SPEF in the same way
  (``flow/top_eco.tcl``); not changed.
