Read-buffer crossing
====================

The aligner takes its ``rb_page`` pins on its north edge, over the three pair
channels (design plan, Aligner floorplan), while the top's read-buffer ports
stand on the die's west edge. Each page net therefore climbs the column west
of the aligner and runs east over it, up to 270 um from the port buffer to
the pin, with no row on the way. Flat timing of make signoff at 2c79358 read
a 345 ps slew at the farthest pin and -82.3 ps of setup at SS on the
read-buffer inputs, where the top's sign-off on the aligner's view met both
(run record Top closure, View against flat at the page crossing). This round
looks for a crossing that keeps every aligner pin under the 320 ps slew
limit in flat timing.

How the options were judged
---------------------------

Every option was judged at the top's global route, flat. The top is its
global-route database with the router's estimate, and the partitions are the
netlists and SPEF of their views from make signoff at 2c79358 (sign-off
content). The functional mode was timed at SS and FF by the session of
``scripts/flat_timing.tcl``, and for each of the aligner's 583 ``rb_`` pins
we took the worst slew at the cell inputs on its net and the worst slack at
the aligner's inputs behind it. The top's global-route stage now writes its
netlist and estimate (``global_route.v``, ``global_route_SS.spef`` and
``global_route_FF.spef``), and ``scripts/crossing_timing.sh`` runs these
sessions on them. It is a report without a verdict. It stopped as it should
on a missing netlist (``crossing_timing: FAIL no build/llrc/global_route.v``).

Each top trial ran in a build folder of its own with 4 threads, from the
stage that the option changes. The aligner and the slices are those of
make signoff at 2c79358 in every top trial. The release top's own global
route gives the figures before.

Figures at global route
-----------------------

Flat timing, func mode. Slew is the worst at any aligner ``rb_`` pin at SS.
Setup is at SS and hold at FF, each the worst over the aligner's read-buffer
inputs, and TNS sums each input's worst setup slack below zero.

==============================  ===============  ==================  ==================  =========  ===============
option                          slew (over 320)  ``rb_page_data``    ``rb_sense_data``   setup TNS  hold at FF
                                                 setup (below zero)  setup (below zero)
==============================  ===============  ==================  ==================  =========  ===============
before, make signoff 2c79358    411.8 ps (6)     -110.3 ps (284)     -32.4 ps (192)      -10.58 ns  +8.4 ps
wide rule on 258 crossings      570.7 ps (4)     -203.0 ps (221)     -24.4 ps (102)      -5.46 ns   +4.2 ps
repeaters in the west column    396.1 ps (14)    -146.0 ps (261)     -33.4 ps (190)      -13.45 ns  +13.7 ps
rows north of the aligner       226.4 ps (0)     -82.8 ps (281)      -23.9 ps (124)      -6.87 ns   +10.4 ps
ports by reach                  356.1 ps (3)     -94.6 ps (104)      -22.2 ps (138)      -4.04 ns   +1.4 ps
M2 and M4 closed in the margin  457.5 ps (4)     -134.2 ps (114)     -18.0 ps (84)       -2.75 ns   -6.5 ps
ports by reach, margin (a)      311.6 ps (0)     -87.9 ps (111)      -23.3 ps (151)      -3.12 ns   +8.7 ps
ports by reach, margin (b)      246.3 ps (0)     -74.8 ps (144)      -24.0 ps (165)      -3.94 ns   +3.5 ps
==============================  ===============  ==================  ==================  =========  ===============

The top's own figures at the end of its global-route stage, where it times
the aligner by its view. Overflow is the router's total at the start and end
of the stage.

==============================  ===================  ===============  ==============
option                          setup at SS, view    hold at FF       overflow
==============================  ===================  ===============  ==============
before, make signoff 2c79358    -12.6 ps             +1.2 ps          111 / 54
wide rule on 258 crossings      -81.4 ps             +0.4 ps          62 / 46
repeaters in the west column    -64.4 ps             -5.2 ps          147 / 103
rows north of the aligner       -36.5 ps             -8.7 ps          134 / 123
ports by reach                  -9.6 ps              -4.1 ps          168 / 179
M2 and M4 closed in the margin  -17.3 ps             -15.8 ps         61 / 59
ports by reach, margin (a)      -20.0 ps             +1.9 ps          124 / 177
ports by reach, margin (b)      +2.7 ps              +2.4 ps          227 / 270
==============================  ===================  ===============  ==============

The aligner is unchanged in all of these, and its own global route (make
signoff at 2c79358) stands at -9.4 ps of setup at SS, +3.0 ps of hold at FF
and no overflow. The hold misses of the top at FF lie on its own registers,
which its later stages repair. The runs:

- wide rule: the global-route stage on the release top's balance database,
  with the rule of the earlier trial (0.16 um on M6 and M7, 0.072 um
  spacing) on the 258 nets from the crossing port buffers to ``rb_page``
  pins more than 60 um east of the aligner's west edge; uncommitted trial on
  9995ea8.
- repeaters in the west column: 156 repeaters (BUFx12f) on the nets whose
  route is longer than 160 um, each at the row site nearest the middle of
  its route, top rebuilt from the floorplan; uncommitted trial on 9995ea8.
- rows north of the aligner: the same repeaters in three rows made in the
  top's core margin north of the aligner (core edge 0.27 um from the die
  edge there); uncommitted trial on 9995ea8, with the top's grid changed as
  told below.
- ports by reach and margin closed: the two parts of commit ab67029, each
  alone, the first rebuilt from the floorplan and the second on the
  release's balance database.
- ports by reach, margin (a): commit ab67029, M2 and M4 closed by a region
  adjustment, top rebuilt from the floorplan by make (floorplan to global
  route in 7 min 45 s). A run of the same code before a comment edit gave
  the same figures, pin for pin.
- ports by reach, margin (b): commit f31f219, M2 and M4 closed by
  obstructions during the global route. make ran the global-route stage
  again in the build folder of (a) (3 min 12 s), and a scratch run of the
  same stage had given the same figures, pin for pin.

Wide rule and the DRT-0255 stop
-------------------------------

The wide-rule trial of run record Top closure stopped in its first detailed
routing iteration::

  Failed to find a path between pin  and source aps:
  ( 667 632 5 ) (Idx) / ( 19950 274256 ) (coords)
  [ERROR DRT-0255] Maze Route cannot find path of net net3939 in worker of routeBox ( 15960 271320 ) ( 19950 274320 ).

All 16 stops lie in the top row of route boxes (y 271.32 to 274.32 um). We
read the trial's database before detailed routing. The wide nets' M6 guides
run in the top gcell row, y 273.60 to 274.32 um (net3939, to
``rb_page_data[175]``, from x 2.28 to 106.02 um), and the point where the
maze router must enter each box is on M6's last track, y 274.256 um, 64 nm
inside the die edge. A 0.16 um wire centred there reaches 80 nm to each
side, 16 nm past the die edge, so no legal path exists. The global router
counts tracks in a gcell and does not see that a wide wire cannot take the
outermost one. The stop is therefore a placement of the
wide nets' guides against the die edge, not a lack of tracks.

At global route the rule fails in another way. The router gave it up net by
net to clear overflow, on 256 of the 258 nets::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: net4030

The rule takes about five tracks a net, and the overflow left lay in the
north-west corner, over the column and the aligner's west 60 um, where all
258 nets climb. The estimate still divides their resistance by the rule's
width (net4072, to ``rb_page_data[295]``: 1.3 kohm
against 4.2 kohm before), so its flat figures above are optimistic, and they
are already the worst of the table. Dropped.

Repeater site on the way
------------------------

The only rows that the crossing passes are those of the west column. There,
the 156 repeaters crowded the column's north end, and legalization spread
them down the column and pushed port buffers away from their pins
(``rb_page_data[284]``'s repeater 11 um from its port buffer, and the port
buffer of ``rb_page_valid`` 64 um below its pin). Every figure got worse.
Dropped.

Rows north of the aligner take the repeaters where they belong, and every
pin then stays under 226.4 ps. Those rows cannot be powered by the top's
grid as it stands. With straps there the grid stage stopped::

  [WARNING PDN-0178] Remaining channel (1.5120, 272.5020) - (200.3520, 274.0590) on M5 for nets: VSS
  [ERROR PDN-0179] Unable to repair all channels.

The M8 pair at the aligner's north edge puts its VDD strap at y 272.82 um,
and its VSS strap would lie outside the die, so no VSS strap of the mesh
reaches the rows, and the next one below lies over the aligner at y
265.56 um. The trial therefore ran with the top's M5 straps blocked over the
rows, which leaves them without power. Its timing stands, but the option
needs a VSS feed into those rows (for instance M7 straps down to the VSS
strap over the aligner) and a new IR drop sign-off, which this round did
not do. Not landed.

Pins back on the aligner's west edge
------------------------------------

The ``rb_page`` pins went to the aligner's west edge above the sense pins,
and the gap between the two rows of banks became the corridor that carries
the words east to the pair channels, 11.52 um for about 404 wires at 35 a
micron. The south strip shrinks from 24.4 to 17.0 um. The aligner was taken
from its floorplan to global route (make signoff at 2c79358 otherwise):

==========================  ==================  ==================
aligner, global route       make signoff        west pins, corridor
==========================  ==================  ==================
setup at SS                 -9.4 ps             -236.5 ps
TNS at SS                   -0.02 ns            -2.57 ns
setup at FF                 +180.4 ps           -43.2 ps
hold at FF                  +3.0 ps             -11.4 ps
overflow                    0                   0
wire length                 253 mm              356 mm
==========================  ==================  ==================

As the design plan foresaw, the placer put the page input registers beside
their banks, about 150 um from their pins, and the long input wires decide
the aligner's timing (``rb_page_data[312]``: 255.7 ps in one BUFx6f and its
wire). Holding the registers by their pins needs a region that the scan swap
keeps. A scratch run with that region (and a scan swap that keeps it)
stopped in the placement stage (DPL-0036, 249 cells). The option was not
taken to the top or to flat timing. Dropped.

Ports by reach and a closed margin
----------------------------------

The top's ``rb_page`` ports went down the west edge in name order, so the
bits of page 5, whose pins are farthest east, had the lowest ports and the
longest climb, and the longest route ran about 250 um. The ports now stand
from the north corner down in order of their aligner pin's distance east.
The longest run east has the shortest climb, and the port buffer to pin
distance falls from 41 to 253 um to 111 to 178 um. Alone, this left three
pins over the limit. Their guides held the whole run on M2 along the margin
north of the aligner (``rb_page_data[377]``: 175 um of M2), whose
resistance is four times M6's.

The global-route stage therefore closes M2 and M4 in that margin, from a
micron inside the aligner's north edge to the die edge. The micron matters:
with the area starting at the edge, the gcells across the edge stayed open,
and ``rb_page_data[377]`` kept 169 um of M2 and a 366.7 ps slew. Closed
alone, on the release order, the margin still left four pins over the
limit (457.5 ps at ``rb_page_data[361]``).

Closed first by a region adjustment (a), the margin kept every pin under
the limit, but only by 8.4 ps. The worst pin, ``rb_page_data[264]``, still
ran 70 um on M2 in the gcell row along the die edge (y 273.60 to 274.32 um),
which the adjustment had not reached, and the router refuses an area that
passes the die edge (GRT-0067). The stage now closes both layers with
obstructions while it routes and takes them out before it writes the
database (b). No crossing guide then holds M2 or M4 over the margin, and
the worst pin is ``rb_page_data[179]`` at 246.3 ps at SS (234.0 ps at FF).
The worst setup path left is the aligner's hold delay more than the wire::

  445.00  input external delay
   25.34  input4018/Y, the top's port buffer (BUFx12f)
  138.47  u_aligner/input6935/Y, the wire and the aligner's input buffer
  190.97  two hold cells (HB4xp67, HB2xp67)
  slack -74.8 ps at rb_page_data[245]

The runs now take M6 along the gcell row across the aligner's north edge,
where the global router halves M6 over the partition. Most of the 270
overflowed edges lie there (142 gcells with a capacity of 8), and the rest
on the M6 landings of the via stacks at the aligner's strap middle (y 210
to 215 um). The detailed router has the full M6. We ran its first passes on
this global route with 4 threads (the flow's stage, with the fill, stopped
after two iterations) against the release's stage with 8:

===========================  ======================  ==================
detailed route, violations   make signoff 2c79358    margin (b)
===========================  ======================  ==================
after iteration 0            7,750                   7,608
after iteration 1            1,818                   1,806
===========================  ======================  ==================

The two are alike, so the extra overflow at global route did not show in the
first passes. The later iterations, which took the release from 1,818 to no
violation, were not run.

The floorplan check passes on the chosen top (``make check-floorplan`` on
its tree database: 6 checks, 0 misses, the read-buffer pins on the west
edge along the aligner).

Chosen and why
--------------

We chose ports by reach with the margin closed by obstructions (commit
f31f219). It keeps every aligner pin 74 ps under the limit at global route,
and it lands in the top's own floorplan and global-route scripts. It adds no
cell, needs no change to the grid and leaves the aligner as it is. It also
gives the best worst slack through the read-buffer inputs, and the top's
own global route meets setup (+2.7 ps at SS on the aligner's view). The
rows north of the aligner give a slightly lower slew (226.4 ps) but wait for a grid
change. The region adjustment (a) keeps less overflow and 5 ps more hold at
FF, but only 8.4 ps of slew margin.

The remaining flat setup miss is not the crossing's. The ``rb_sense`` inputs
miss by 24.0 ps with a few microns of wire, and the page inputs carry up to
191 ps of hold cells at SS. Both come from the 0 ps minimum input budget
and the trunk derate (run record Top closure, What the short crossings
show), which the port budgets' rework takes on.

Not run and open
----------------

- The chosen top was not routed. The release crossing's worst slew was
  411.8 ps on the estimate and 345 ps once routed, but the chosen top's
  routed figure is not measured.
- The top's overflow at the end of global route grows from 54 to 270, 261
  of it on M6, where the global router halves the capacity over the
  partitions. Detailed routing ran two passes only, so whether it ends
  clean, as the release's did, is not known.
- Flat hold at FF through the page inputs is +3.5 ps at global route
  (``rb_page_data[97]``), against +8.4 ps before.
- The margin is closed in the global-route stage alone. The ECO stage's
  incremental route does not close it, which matters only if a crossing net
  is routed again there (these nets are kept from repair).
- make signoff, the top's sign-off, DRC, LVS, IR drop and the own checks
  were not run on the chosen flow. The shift mode was not timed.
- The wide rule was not routed again with its guides kept off the die
  edge's gcell row.
- The rows north of the aligner wait for a VSS feed in the top's grid.
- Option A was judged on the aligner alone. With the page input registers
  held by their pins it stopped in placement, and it was not taken further.
