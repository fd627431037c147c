Douai-LLRC design plan
======================

Douai-LLRC gives every cell of a soft-read TLC codeword a 6-bit LLR, looked up
in a table whose index joins the cell's read region with the states of the
same column on wordlines n-1 and n+1. The table is trained from the decoder's
corrected bits. We process 64 cells a cycle, so a codeword of 16,384 cells
takes 256 cycles at 1.125 GHz (888.8 ps), in ASAP7 at SS, 0.63 V, 100 C. The
ports, registers and cycle figures are given in the interface specification.

Design
------

The design has three levels, each implemented and signed off on its own.

============  ====================  ====================  ==========================
level         instances             own cells (estimate)  macros
============  ====================  ====================  ==========================
llrc          top                   10,000                the partitions below
llrc_aligner  u_aligner             19,000                12 x fakeram_256x64
llrc_slice    u_slice0 to u_slice3  20,000 each           2 x fakeram_256x128 each
============  ====================  ====================  ==========================

The aligner stores the six hard pages of a page set, one bank per page and
set, and keeps two sets. For sense beat ``j`` it reads one word of every page
at that page's offset, shifts the 128-bit window to the target's columns, maps
the two neighbor states to classes and forms 64 indices. The top registers the
index beat once and hands 16 indices to each slice.

Each slice writes its 16 indices into its index ring and looks them up in its
own copy of the table. The LLR quarters go to the hub, which joins them into
one 384-bit beat on ``dec_llr``. When the decoder returns a codeword's
corrected bits, each slice reads the stored indices of the returned beat,
samples one cell and sends the event through the top to the slice that owns
the entry. The owner updates the entry's counts, recomputes its LLR and
broadcasts it through the top to all four tables.

Units
-----

One module per file, named as in the RTL.

=======  ===================================  ============================================================
level    unit                                 job
=======  ===================================  ============================================================
common   llrc_pkg                             sizes, ``TABLE_ENTRIES``, register addresses
common   llrc_clock_gate                      clock gate around ICGx1_ASAP7_75t_R, open in reset and shift
common   llrc_sram_256x64, llrc_sram_256x128  wrappers of the two macros
aligner  llrc_aligner                         partition top, port registers, credits
aligner  llrc_packet_rx                       sense beats and configuration packets, hold after a packet
aligner  llrc_config                          aligner registers, slice writes forwarded on the index bus
aligner  llrc_page_store                      12 banks, set state, write registers, read addressing
aligner  llrc_page_shifter                    two-word window and 128-to-64 shifter, one per page
aligner  llrc_index_former                    class maps and index assembly for 64 cells
slice    llrc_slice                           partition top, port registers, generation
slice    llrc_llr_table                       table registers, 16 read ports, one write port per owner
slice    llrc_index_store                     512-beat index ring in two macros, write buffer, release
slice    llrc_sampler                         lane pick against owner credits, event register
slice    llrc_count_bank                      owner queues, pick, one-cycle count update, credit return
slice    llrc_llr_calc                        three-stage LLR pipeline, broadcast register
slice    llrc_llr_queue                       output queue of 16 LLR beats
top      llrc                                 top, ready gating, scan port mapping
top      llrc_reset_pipe                      three reset stages
top      llrc_index_route                     index and configuration stage to the slices
top      llrc_llr_merge                       pops, merge queue, ``dec_llr`` output register, LLR credits
top      llrc_bit_route                       ``dec_bit`` handshake, return acceptance, stage to the slices
top      llrc_update_route                    event, credit, broadcast and release stages
=======  ===================================  ============================================================

Sizes and areas
---------------

The figures in this section are the first estimate. We rederive them from the
cell areas of the first synthesis, and the partition floorplans then take
their cores from the real area.

Both partitions are sized from one figure of 0.127 um2 per cell. A sixth of
the cells are scan flops (SDFHx1, 1.35 x 0.27 um, 0.3645 um2) and the rest
average 0.08 um2, which gives 0.3645 / 6 + 0.08 x 5 / 6 = 0.1274 um2. The
macros add their LEF area, 16.72 x 42.0 um (702.24 um2) for fakeram_256x64 and
16.72 x 84.0 um (1,404.48 um2) for fakeram_256x128. The core is the sum at 54%
starting utilization.

============  ===========  ==========================  =========  ==========  ==================  ===========
partition     cells (um2)  macros (um2)                sum (um2)  sum / 0.54  outline (um)        utilization
============  ===========  ==========================  =========  ==========  ==================  ===========
llrc_slice    2,540        2 x 1,404.48 = 2,808.96     5,348.96   9,905       80 x 124 = 9,920    53.9%
llrc_aligner  2,413        12 x 702.24 = 8,426.88      10,839.88  20,074      183 x 110 = 20,130  53.8%
============  ===========  ==========================  =========  ==========  ==================  ===========

The outline is the core. A margin between die and core in a partition would
narrow the channels below by twice its width.

In a slice the two index macros stand 84 um tall at the south corners, which
leaves 46.56 um of logic between them and a strip of 40 um under the north
edge for the table and the ports. In the aligner the twelve banks form two
rows of six (three mirrored pairs each), 100.32 x 84 um, over a 26 um strip
along the south edge for the shifters and the index former.

The single figure does not fit the top, where flops are far more than a sixth
of the cells. The merge queue (6 x 385 bits), the merge input registers (4 x
98), the ``dec_llr`` output register (386) and the stages between partitions
(about 700) come to about 3,800 flops. With the other cells at 0.08 um2 that
is about 1,880 um2, against 1,270 um2 from the single figure. The band and the
hub give 5,496 um2, which puts the top at about 34% overall. The hub is the
densest part, with the merge queue, its input registers and its read
multiplexers filling about 57% of its 2,016 um2. The ``dec_llr`` output
register therefore sits in the band under the notch, along the ``dec_llr``
pins.

``TABLE_ENTRIES`` is 64, with 32 to 128 accepted. After the first synthesis
it is set to the value whose cell count comes nearest the estimates. The
synthesis of llrc_slice at 32, 64 and 128 entries gives the three counts.

Measured at first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis of each level (flow synthesis, commit 2b72b44) gave:

================================  ==================  ==================  ==================
figure                            llrc_slice          llrc_aligner        llrc (own)
================================  ==================  ==================  ==================
cells                             20,087              22,056              7,891
cells at 32 and 128 entries       13,603 and 32,794   not synthesized     not synthesized
standard cell area (um2)          2,998.9             3,164.0             1,478.7
area per cell (um2)               0.149               0.143               0.187
flops (share of cells)            3,837 (19.1%)       4,250 (19.3%)       3,776 (47.9%)
core at 54% (um2)                 10,756              21,463              not applicable
================================  ==================  ==================  ==================

Cell areas count each flop at its scan flop's size. The cells are larger than
the first figure of 0.127 um2, because flops are nearer a fifth of the cells
than a sixth and the logic cells average about 0.09 um2. 64 entries come
nearest the 20,000 cells planned for a slice, so ``TABLE_ENTRIES`` stays 64.
The partitions keep the plan's aspect ratios and take their cores from these
areas: the slice core is 83.0 x 129.6 um (die 87.3 x 133.9 um) and the aligner
core 187.5 x 114.5 um (die 191.8 x 118.8 um), both at 54.0%. The top's
bounding box grows to 378.0 x 274.3 um, with the notch from x 221.2 um and
y 153.4 um (0.41 W by 0.44 H), slices at x = 2.2, 97.6, 193.1 and 288.6 um
with 8.1 um channels, the band from y 136.1 to 153.4 um, and the aligner from
x 5.2 um, 3 um further in than planned to leave rows for the read-buffer port
buffers.

The band is 17.3 um, not 10 um. It holds 9,000 of the top's 12,800 cells,
among them 3,100 stage flops with their output inverters, and every bus that
meets at the hub's corner passes through it. At 10.8 um its rows were 60% full, the global
route left 301 overflowed edges at the hub's corner, and the detailed route
had not converged after eleven passes. At 11.9 um (the slices moved down to
the first M4 track) 103 edges overflowed and the first detailed-routing pass
ended at 13,156 violations. At 17.3 um the global route left none and the
first pass ended at 6,633 (Top route, band height). The band is the top's own
placement region, not a plain channel, so the 12 um limit holds for the
channels between slices and between the aligner and the hub.

Floorplan
---------

The die is an L. Its bounding box is 348 x 248 um (W x H), and the decoder
takes the northeast corner, 0.4 W by 0.45 H (139.2 x 111.6 um, drawn as
139 x 112 um). The die area is 86,304 - 15,568 = 70,736 um2, of which the
partitions take 59,810 um2.

=================  ============  ============  ===========
region             x (um)        y (um)        size (um)
=================  ============  ============  ===========
bounding box       0 to 348      0 to 248      348 x 248
notch (decoder)    209 to 348    136 to 248    139 x 112
u_slice0           2 to 82       2 to 126      80 x 124
u_slice1           90 to 170     2 to 126      80 x 124
u_slice2           178 to 258    2 to 126      80 x 124
u_slice3           266 to 346    2 to 126      80 x 124
top band           0 to 348      126 to 136    348 x 10
u_aligner          2 to 185      136 to 246    183 x 110
top hub            191 to 209    136 to 248    18 x 112
=================  ============  ============  ===========

Across the south arm, 2 + 4 x 80 + 3 x 8 + 2 = 348 um. Up the west side,
2 + 124 + 10 + 110 + 2 = 248 um. Across the north arm, 2 + 183 + 6 + 18 =
209 um, the notch's west edge.

- The slices stand in a row along the south edge with 8 um channels between
  them. All their ports are on the north edge, facing the band. The two index
  macros sit at the south corners, mirrored so that their pin edges face the
  logic between them, and the table sits under the ports.
- The aligner fills the northwest arm, 6 um from the hub. The twelve banks
  stand in two rows of three mirrored pairs, set 0 above set 1, with the
  shifters and the index former along the south edge. Its ``rb_page`` pins
  are on its north edge over the channels between the banks, its
  ``rb_sense`` pins on its west edge, and both are registered next to them.
  Its index and credit pins are on its south edge, facing the band (Aligner
  floorplan, below).
- The hub, at the inner corner, holds the merge and the ``dec_bit``
  handshake next to both decoder edges.
- The channels are 8 um between slices and 6 um between the aligner and the
  hub, within the 12 um limit. The band between the slice row and the aligner
  is the top's placement region, 17.3 um high.

The die is drawn as a six-point polygon. If a tool cannot take it, we use the
bounding box with hard placement and routing blockages over the notch and
keep the pins on the notch's edges.

Pins
~~~~

Pin counts are for 128 entries where the width follows the index.

===========================  =========================================  =====  ===========  ======================
pins                         edge                                       count  length (um)  pitch (um)
===========================  =========================================  =====  ===========  ======================
``rb_page``, ``rb_sense``    west, along the aligner                    583    110          0.19
``dec_llr``                  notch south edge, from the inner corner    387    139          0.36
``dec_bit``                  notch west edge, from the inner corner     68     112          1.6
clk, rst_n, scan             west, south of the aligner                 35     136          3.9
llrc_slice, every port       north                                      376    80           0.21
llrc_aligner, index, credit  south                                      461    183          0.40
llrc_aligner, ``rb_page``    north, over the three pair channels        387    3 x 21       0.16
llrc_aligner, ``rb_sense``   west, from the south corner                196    59           0.30
===========================  =========================================  =====  ===========  ======================

The densest edge, the top's west edge, uses one M4 track in four (M4 pitch
0.048 um). Pin access limits no edge.

The top's ``rb_sense`` pins face their aligner pins. The ``rb_page`` pins
stand in the rest of the aligner's span, from the north corner down in order
of their aligner pin's distance east, so that the longest run over the
aligner has the shortest climb up the edge. From port buffer to aligner pin
the nets then run 111 to 178 um, against 41 to 253 um in name order.

The band
~~~~~~~~

The band runs the width of the die between the slice row and the aligner. It
holds the top's register stages on ix, bit, ev, ev_credit, bc, free and the
aligner's credits. The longest path between partitions, from slice 0 to
slice 3, is about 270 um. With its stage midway, no segment is longer than
about 150 um.

The band is too low to carry the buses along its length. At x = 185 um, the
east end of the aligner, about 560 wires cross: the index fields of slices 2
and 3 (2 x 115), the LLR quarters of slices 0 and 1 (2 x 98), their bit beats
(2 x 19) and the event and broadcast traffic. The band's M4 and M6 give 208 +
156 = 364 tracks. The long east-west buses therefore run over the slices on
M6 (about 1,900 tracks over 124 um), and the band keeps its lower layers for
the stages and the short drops to the slice pins.

Aligner floorplan
~~~~~~~~~~~~~~~~~

The aligner moves four buses. Each beat of hard pages brings 6 x 64 = 384
write bits, and each page's word goes to both of its banks, one in each row.
The twelve banks give 768 read bits to the six shifters along the south
strip, the sense beats bring 192 bits to the index former in the strip, and
the index beat leaves on the south edge. The clock pin is on the south edge
too.

The banks block M1 to M4, and M2 and M4 are the only horizontal layers of the
partition. Above the south strip, a horizontal wire therefore has only the
gap between the two rows of banks. Per micron of height, M2 gives 7 tracks
in 0.27 um (25.9, of which one in seven is a rail where rows are placed) and
M4 one track in 0.048 um (20.8). After the global route's 25% adjustment that
is about 35 tracks a micron. The gap of 4.032 um gives 104 M2 and 84 M4
tracks, 141 after adjustment.

With the ``rb_page`` pins on the west edge, every write bit crosses the bank
columns. West of the first pair's channel the gap would carry all 384 bits,
plus about 20 clock and control nets, so it would need about 404 / 35 = 11.5
um instead of 4. That height comes out of the 26.4 um south strip, which
already holds about 1,700 um2 of cells and its own horizontal traffic (the
shifted bits spread across the index columns and the sense bits). The input
registers would also stand 150 um from the banks they feed. The routed
aligner of flow 33ad4f8 showed the cost: the placer put those registers
beside their banks, their input wires ran unbuffered across the columns, and
their clock arrived 77 ps after the mean.

We therefore put each page's 64 pins on the north edge, over the half of the
pair channel that its two banks face, with the page handshake over the
middle channel. The input register stands under its pins, and the word runs
down the channel on M3 and M5 to the write ports of both rows. No write bit
crosses a bank column. Across the gap a channel carries about 300 vertical
wires (128 write bits to the south row, 128 read bits from the north row and
the addresses, enables and clocks), and about 430 past the south row, against
639 M3 and about 420 M5 tracks (the straps take about one in eight), 790
after adjustment. The gap stays at 4.032 um and is left to local nets.

The top brings the page buses over the aligner on its own M6, whose 0.064 um
pitch gives 1,856 tracks over the aligner's 118.8 um for the 387 pins. The
sense pins stay on the west edge, within 60 um of the south corner, next to
the strip where their registers and the index former are.

No top row lies between the west column and these pins, so each page net is
one wire from the top's port buffer, and its length and layers set the slew
at the aligner's pin. Left to itself, the global router ran the longest
nets along the margin north of the aligner on M2, which has four times M6's
resistance. The top's global route therefore closes M2 and M4 in that
margin, from a micron inside the aligner's edge, and the runs take M6. With
the ports ordered by reach (Pins), every aligner pin stays under the slew
limit in flat timing at the top's global route of commit f31f219, the worst
at 246.3 ps (run record Read-buffer crossing). Rows north of the aligner
would hold repeaters, but no VSS strap of the top's mesh reaches them.

The clock runs along the south strip, which gives 550 M4 tracks, with one
tap at the mouth of each channel for each branch that has registers up it.
The tap drives a head buffer at the middle of the branch's registers in the
channel, and the tree builder grows the branch's tree from the head, so that
the tree spans the registers only. The clock pin stands in the middle of the
south edge, among the index pins, so that the root buffer drives both halves
of the strip without a chain of buffers to reach their middle.
Nothing above the strip needs a horizontal clock wire. The memories' clock pins lie at the north end of each bank, so the
north row's pins are 90 um up the channel from the strip, far from any net of
the free clock. Each pair channel therefore gets a memory clock of its own: a
buffer at its mouth, fed from a net in the band, drives one buffer for each
row, placed between the row's two clock pins.

The memory clock leads the registers' mean by 100 ps at SS. The write ports
need 50 ps of hold, which with 8 ps of uncertainty and about 25 ps of
clock-to-output and wire at FF wants a lead of at least 35 ps at FF, where
clock delays are about 0.6 of their SS figure. The read data leaves the bank
at least 196 ps after its clock (218 ps less the 10% early derate), so a lead
of more than about 175 ps at SS would break the word registers' hold.

Every read-buffer input needs hold delay at FF, because its minimum budget
is below zero and the derate acts on both its reference register's clock and
its own (Port budgets). A cell's delay at SS then costs setup there. Plain
SLVT buffers give the most delay at FF for their delay at SS (BUFx2, about 18
ps at SS and 10 ps at FF, 1.8 times, against about three times for the HB
delay cells), so every endpoint of the read-buffer inputs takes its hold
delay as BUFx2 SLVT cells, a cell a round while it falls short of a 3 ps
margin at either corner. The repair stage sizes them on the placement
estimate and the global route stage again. Nets of new cells have no route
while they are sized, so once every net is routed the cells whose delay the
hold slack still covers go, and the ECO stage does the same on the extracted
layout (run record Aligner read-buffer windows at sign-off).

On the routed layout each page data endpoint has a window of 17 to 21 ps at
SS (setup plus hold slack) and, across the corners, its setup at SS plus 1.8
times its hold at FF, from -0.1 to 18.4 ps at 39a8505: narrower than one
BUFx2's step. The ECO stage therefore fits each endpoint short of setup
on its own: a chain cell out where the hold slack covers it, else a chain
cell swapped for a faster or slower threshold-voltage twin (same footprint,
so the wires stay), each change timed. The registers behind the read-buffer
inputs take the SLVT twin of their scan flop, whose setup at SS plus 1.8
times its hold at FF is 26.1 ps against the LVT flop's 32.9 ps, and a port
register that lies more than 42.4 ps from the registers' mean gets the
slower (or faster) twin of its leaf clock buffer. The stage reads its
constraints after the extracted parasitics, so that the port budgets'
reference register is chosen on the extracted clock (run record Aligner ECO:
read-buffer windows, port registers and the budget reference).

Port budgets
------------

Every setup check uses 27 ps of uncertainty and every hold check 8 ps, with a
5% derate on cells and nets, early and late. Setup is checked at SS and hold
at SS and FF. The top's ports have fixed budgets.

=========  ================  =================  ===================================
ports      input delay (ps)  output delay (ps)  left inside (ps), 888.8 - delay - 27
=========  ================  =================  ===================================
``rb_``    445               445                416.8
``dec_``   310               310                551.8
=========  ================  =================  ===================================

Every partition port is driven by a register or captured by one inside the
partition, and the top adds one register stage on every path between
partitions except llr and llr_pop. One constraint set can then serve every
placement of the slice.

In the first partition budget set the outside gets 55% of the period on every
partition port, 0.55 x 888.8 = 488.8 ps of input or output delay. The
partition keeps 400.0 ps, or 373.0 ps after uncertainty, for the wire between
its pin and its port register plus that register's clock-to-output or setup.
The outside share carries the top's wire, the register at the other end and
the skew of up to 30 ps between levels.

The aligner's ``rb_`` ports face the top's pins rather than a top register.
The first set gave them the top's budget plus the top's buffer and wire, 480
ps in both directions (445 + 35, for the port buffer, the reset gating AND on
the ready outputs and a few microns of wire). With the ``rb_page`` pins on
the aligner's north edge the top's wire to them is 111 to 178 um, mostly of
M6 (run record Read-buffer crossing). For hold, every partition port
had 0 ps of outside minimum delay, as the top's ports do.

Budgets before and after rebudget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first set was corrected once before the rebudget. The first flat run,
with the partitions on their sign-off parasitics and the top only on its
global-route estimate (run record Flat timing across the levels), moved the
slice's ``free_count`` output budget from 489 to 640 ps, because the top's
minimum of the four counts took 152 ps over its share. The top has since
dropped that minimum and passes slice 0's count on (Index ring and decoder
allowance), so the reason for 640 ps is gone. We count the 640 ps as a
correction of the first set, not as the rebudget.

The one rebudget is made from flat timing of make signoff at 2c79358, on the
sign-off netlists and SPEF of all three levels with the one slice constraint
set in u_slice0 to u_slice3 (run record The rebudget). No budget moves after
it.

For every port we take two figures on the same netlists and SPEF: F, the
flat slack through the port, and P, the partition's own slack through the
port with its SDC. The outside's slack against the budget, as the
partition's SDC counts it, is then O = F - P. The flat summary's own outside
column counts from the mean arrival taken midway between early and late. The
SDC counts a maximum budget from the reference register's late arrival and a
minimum budget from its early one (``at_mean_arrival``), while flat timing
brings the top's clock to the partition's clock pin early for setup and late
for hold, and charges a slow slew at the pin to the partition's first cell.
O carries all of these, so the budgets are set from O and P.

The rule:

- A maximum budget is set at SS and a minimum budget at FF, the corners
  where each binds. Hold delay sized at FF gives about three times its delay
  at SS, so the SS hold of the rebuilt partition is checked on the rebuilt
  partition in flat timing.
- Where every flat path of a group has slack, the budget splits the group's
  window W = O + P (each the worst over the group's ports, the four contexts
  included) evenly: B' = B + (P - O) / 2 for a maximum and B' = B + (O - P) / 2
  for a minimum, rounded to the ps. The outside and the inside each keep W/2.
  Where W is below zero although every flat path passes (the worst outside
  and the worst inside are different ports), both sides are W/2 short, and the
  partition's repair meets its half.
- Where a flat path of the group fails, the outside gets its measured path,
  B' = B - O for a maximum, with no margin, and the partition carries the
  whole shortfall. Its own sign-off then shows the miss at those ports until
  the layout that causes it is changed.

The read-buffer inputs need the relation worked out at FF. On
``rb_sense_data[93]`` the top launches from its reference register
(u_slice1's ``entry_zeros[11]_reg``) at 415.6 ps early, adds its own minimum
path of 25.6 ps (0 ps of input delay, a hold buffer of 11.4 ps and the port
buffer of 13.6 ps) and reaches the aligner's pin at 441.2 ps. The aligner's
clock pin is at 222.8 ps late, so the data arrives 218.4 ps after that edge.
The aligner counts its minimum budget from its reference register's early
arrival, 250.3 ps after its clock pin at FF (mean 270.3 ps). The data
therefore arrives 31.9 ps before the point that a 0 ps budget assumes. Over
the group, O is -38.3 ps at FF (``rb_sense_data[110]``) and P is 10.7 ps, so
the minimum budget becomes -24 ps. The 0 ps minimum was optimistic, not
pessimistic. The hold delay in the aligner is needed at FF, and its 246.8 ps at
SS on the path above comes from the hold cells' scaling from FF to SS, not
from the budget. The new minimum makes the aligner's own timing see the flat
need, less half the window.

The read-buffer inputs are budgeted port by port for the handshake and
framing inputs, and as one group for each data bus. The data bits go straight
into input registers at the pins, while ``rb_page_valid``, ``rb_sense_valid``,
``rb_sense_cfg`` and ``rb_sense_last`` drive the handshake and packet logic,
several gates deep. One budget over both kinds would give the data's long
outside to the handshake's long inside: the worst outside of the ``rb_page``
inputs is 682.2 ps at SS on ``rb_page_data[326]``, and with it
``rb_page_valid`` would keep 178.8 ps inside, where its logic took 291 ps
before repair on a first placement with that budget (``accept_count``).
``rb_page_last`` is not read and takes the valid's budget.

The data inputs get their measured top path. The worst outside of
``rb_page_data`` is O = -202.2 ps at SS on bit 326: the top's 445 ps, its
port buffer, the 270 um crossing to the north-edge pin (115 ps of wire, a 345
ps slew that costs the aligner's input buffer about 53 ps) and the clock
relation. The budget becomes 480 + 202.2 = 683 ps in place of the 35 ps of
top wire that the first set assumed. The aligner keeps 888.8 - 683 - 27 =
178.8 ps inside for a register at the pin and its hold delay, so the hold
delay there must shrink (Clocking, below). ``rb_sense_data`` takes 624 ps the same
way. The crossing may be redesigned separately, and the redesign must fit
these budgets.

The budgets in ps, input or output delay, maximum / minimum, with the
figures that decided the functional mode's (F, O and P worst over the group
and the four contexts, the maximum's at SS and the minimum's at FF). The
shift mode follows the same rule on its own figures (run record The
rebudget). The last column confirms each group in flat timing of the levels
rebuilt with these budgets (make signoff at a5594e2 on the layouts of
8d773f8, every context, both modes): the outside's worst slack in ps
against the maximum budget at SS and the minimum at SS and FF, or in the
shift mode where the functional mode has no path. Five groups miss: the
slices' ``ev_in_*`` inputs (-33.7 ps at ``ev_in_entry[15]`` of u_slice0)
and ``ev_`` outputs (-6.8 ps at ``ev_credit[3]``), and the aligner's
``scan_in`` (-8.2 ps), ``rst_n`` (-4.2 ps at FF) and ``rb_sense_last``
(-0.6 ps at SS) minima. Each has flat slack to spare, so the partition's
own timing, not the chip, carries the shortfall.

================================================  ===========  ===========  ============  ================================  ========================
llrc_slice ports                                  first set    func after   shift after   func: F / O / P, max and min      confirmed, outside
================================================  ===========  ===========  ============  ================================  ========================
``rst_n``, ``slice_id``, in                       489 / 0      563 / 15     2618 / 15     195 / 24 / 171, 57 / 44 / 14      yes, 111.9 / 8.5
``scan_en``, in                                   489 / 0      489 / 0      3376 / 42     no path (case analysis)           yes, shift 880.6 / 113.0
``scan_in``, in                                   489 / 0      489 / -2     3555 / -2     no setup path, 30 / 12 / 16       yes, shift 1221.2 / 14.2
``scan_out``, out                                 489 / 0      734 / -6     3567 / -6     21 / -247 / 243, 64 / 25 / 37     yes, 86.4 / 60.3
``ix_*``, in                                      489 / 0      506 / -11    2562 / -11    296 / 122 / 156, 4 / -10 / 12     yes, 57.3 / 1.7
``llr_valid``, ``llr_last``, out                  489 / 0      506 / -37    2562 / -37    437 / 201 / 236, 18 / -30 / 44    yes, 46.7 / 18.5
``llr_data``, out                                 489 / 0      427 / -63    2482 / -63    421 / 266 / 141, 9 / -60 / 66     yes, 172.6 / 14.7
``llr_pop``, in                                   489 / 0      493 / 16     2549 / 16     324 / 158 / 166, 61 / 46 / 15     yes, 147.5 / 43.3
``bit_*``, in                                     489 / 0      502 / -13    2558 / -13    251 / 96 / 123, 18 / -10 / 15     yes, 53.0 / 7.5
``free_count``, out                               489 / 0      465 / -16    2521 / -16    498 / 423 / 73, 87 / 27 / 58      yes, 72.7 / 155.2
``ev_`` outputs                                   489 / 0      514 / -55    2570 / -55    167 / 52 / 103, 41 / -42 / 68     no, -6.8 / 21.0
``ev_in_*``, ``ev_credit_in``, in                 489 / 0      467 / -13    2523 / -13    164 / 62 / 18, 4 / -13 / 13       no, -33.7 / 2.3
``bc_valid``, ``bc_entry``, ``bc_llr``, out       489 / 0      461 / -51    2516 / -51    506 / 278 / 221, 25 / -39 / 63    yes, 355.8 / 16.7
``bc_in_valid``, ``bc_in_entry``, ``bc_in_llr``   489 / 0      537 / -9     2593 / -9     237 / 59 / 155, 12 / -5 / 13      yes, 54.8 / 6.6
================================================  ===========  ===========  ============  ================================  ========================

``free_count`` shows its first set, 489 ps, with the 640 ps correction
above in force when the flat run was made. The shift mode's first set is
2000 / 0 on every port. ``bc_gen`` and ``bc_in_gen`` leave the design with the
broadcast generation change and have no budget.

================================================  ===========  ===========  ============  ================================  ========================
llrc_aligner ports                                first set    func after   shift after   func: F / O / P, max and min      confirmed, outside
================================================  ===========  ===========  ============  ================================  ========================
``rst_n``, in                                     489 / 0      370 / -9     2425 / -9     489 / 364 / 125, 3 / -7 / 10      no, 208.0 / -4.2
``scan_en``, in                                   489 / 0      489 / 0      3180 / 58     no path (case analysis)           yes, shift 692.3 / 136.5
``scan_in``, in                                   489 / 0      489 / -25    3405 / -25    no setup path, 15 / -36 / 14      no, shift 1300.4 / -8.2
``scan_out``, out                                 489 / 0      528 / -5     3361 / -5     73 / -3 / 76, 94 / 41 / 52        yes, 81.7 / 71.1
``rb_page_valid``, ``rb_page_last``, in           480 / 0      567 / -2     3367 / -2     -67 / -87 / 20, 18 / 7 / 11       yes, 13.3 / 0.9
``rb_page_data``, in                              480 / 0      683 / -11    3437 / -11    -82 / -202 / 45, 15 / -14 / 9     yes, 75.3 / 2.7
``rb_page_ready``, out                            480 / 0      646 / 11     3479 / 11     75 / -128 / 203, 189 / 106 / 83   yes, 109.3 / 107.9
``rb_sense_valid``, in                            480 / 0      567 / -24    3399 / -24    -4 / -87 / 84, 20 / -14 / 34      yes, 19.4 / 2.2
``rb_sense_cfg``, in                              480 / 0      616 / -3     3434 / -3     -30 / -136 / 106, 22 / 8 / 14     yes, 12.0 / 2.7
``rb_sense_last``, in                             480 / 0      549 / -34    3382 / -34    25 / -57 / 81, 13 / -27 / 40      no, 30.7 / -0.6
``rb_sense_data``, in                             480 / 0      624 / -24    3392 / -24    -34 / -144 / 14, 13 / -38 / 11    yes, 45.4 / 1.8
``rb_sense_ready``, out                           480 / 0      557 / -36    3390 / -36    76 / -39 / 115, 178 / 53 / 125    yes, 83.0 / 113.1
``ix_*``, out                                     489 / 0      465 / -25    2521 / -25    329 / 175 / 128, 38 / -13 / 38    yes, 109.1 / 2.8
``llr_credit``, ``ring_free``, in                 489 / 0      357 / -21    2413 / -21    396 / 330 / 66, 33 / -9 / 33      yes, 138.0 / 8.0
================================================  ===========  ===========  ============  ================================  ========================

The top's ``rb_`` (445 ps) and ``dec_`` (310 ps) budgets are fixed and do
not move. Five read-buffer inputs of the functional mode fail flat setup and
take their measured path: ``rb_page_valid`` (567 ps), ``rb_page_data`` (683
ps), ``rb_sense_valid`` (567 ps), ``rb_sense_cfg`` (616 ps) and
``rb_sense_data`` (624 ps, whose worst outside, -143.8 ps on
``rb_sense_data[189]``, carries a hold buffer of the top's repair). Against
the aligner of make signoff at 2c79358 its own setup at SS then falls short by
the flat miss of each, to -183 ps on the page data with its present hold
delay. Four minimum budgets and one maximum have W below zero with every flat
path passing: the slice's ``scan_out`` maximum (-4.6 ps), and the minima of
``rb_page_data`` (-4.7), ``rb_sense_data`` (-27.6) and the aligner's
``scan_in`` (-22.5 ps).

The 57 budget misses of the run all fall in these groups, against the first
set: ``scan_en`` in shift (ten, up to -420.4 ps, against a shift budget
that equalled the top's own 2,000 ps), ``scan_out`` (thirteen), the
``rb_page`` and ``rb_sense`` inputs and ``rb_page_ready`` (ten), the hold
outputs ``llr_data`` (fourteen) and the aligner's ``ix_data`` (two), and the
hold inputs ``ev_credit_in``, ``ix_data`` and ``bit_data`` (eight, to -18.5 ps
at FF). Each group is set by the rule above.

Port hold margins
~~~~~~~~~~~~~~~~~

The first set's 0 ps minimum left the slice's own timing short of the hold
that flat timing loses to the top's clock, so the repair stage gave some
ports a larger minimum delay than the SDC (55 ps on ``llr_data``, 28 on
``llr_valid`` and ``llr_last``, 51 on the ``bc_`` outputs, 55 on the ``ev_``
outputs and 11 on ``bit_data`` and ``ev_credit_in``). The margin of a group
was its largest loss D at FF, the slice's own hold slack less the flat one,
plus 6 ps for the difference between a block's own and flat hold and a
rebuild's change of the tree.

The new minimum budgets carry that loss. Against them the loss of a group is
D = -W/2 at FF, the outside's half of the window, which is 0 ps or less in
every slice group:

=================================  ===========  ===========  ===========  ===========  ===========
ports                              F, FF (ps)   O, FF (ps)   P, FF (ps)   new minimum  D after
=================================  ===========  ===========  ===========  ===========  ===========
``llr_data``                       9.4          -60.3        65.7         -63          -2.7
``llr_valid``, ``llr_last``        18.2         -30.4        43.7         -37          -6.6
``bc_`` outputs                    25.4         -38.6        62.9         -51          -12.2
``ev_`` outputs                    41.1         -42.1        67.8         -55          -12.8
``bit_*``                          18.3         -10.1        15.2         -13          -2.6
``ev_in_*``, ``ev_credit_in``      4.1          -13.4        13.4         -13          0.0
=================================  ===========  ===========  ===========  ===========  ===========

D + 6 ps stays within the repair's own 10 ps hold margin for every group, so
no port takes a margin any more, and the repair stage times the SDC as
written (the slice's settings no longer set ``port_hold_margins``). P here is
the slice of make signoff at 2c79358, built with the old margins, so the
rebuilt slice will hold less than these figures show until its repair meets
the new minima. The confirming flat run checked SS hold too (the table's last
column).

Pin limits for the views
~~~~~~~~~~~~~~~~~~~~~~~~

A partition's view may declare only the input slew and the output load that
its own timing covers. Every input is driven by a BUFx4 in the SDC, which
gives the slews below at the first cell inside at SS, and every output carries
4 fF. A slower edge is not timed: with the SDC's driving cell on an annotated
net, OpenSTA ignores ``set_input_transition`` and an input ``set_load``
(``rb_sense_data[93]`` stayed at 15.0 ps with 320 ps of input transition and
with up to 40 fF of load, on the aligner's sign-off netlist and SPEF), and the
weakest buffer we tried, HB1xp67, raised it only to 31.7 ps. The views
therefore carry these limits, far below the specification's 320 ps, and a
top net that is slower or heavier shows as a violation at the top:

=================================  =================  ========================  =================
pins                               slew at SS (ps)    max_transition (ps)       max load (fF)
=================================  =================  ========================  =================
llrc_slice ``clk``                 56.9               60                        -
llrc_slice, every data input       15.4 to 17.1       20                        -
llrc_slice, every output           -                  -                         4
llrc_aligner ``clk``               24.3               25                        -
llrc_aligner ``rb_page_data``      21.4               25                        -
llrc_aligner, other inputs         15.1 to 16.3       20                        -
llrc_aligner, every output         -                  -                         4
=================================  =================  ========================  =================

The settings files hold them as ``pin_max_transition`` and ``pin_max_load``.
An output's setup slack falls by about 1.4 ps a fF at SS (``rb_page_ready``
and ``free_count[8]`` with 4, 10 and 20 fF). The top's ``rb_page`` crossing
gives 345 ps at the aligner's pins and will show against 25 ps.

The views are written by ``write_timing_model``, which declares no pin limit
and gives the top scalar setup and hold constraints that do not change with
the slew at the pin. So the views stage adds ``max_transition`` to every input
pin and ``max_capacitance`` to every output pin from the two settings lists.
An entry is a glob pattern and a value, matched against the port's name
without its bit index, and the first match wins. A port that matches no entry
stops the views stage. Supply pins get no limit. The whole block's views get
limits from the same step, with its own lists, after the step has measured
every input's slew at the port at SS under the top's BUFx4 driver and found
it within the limit (integration notes, Timing and port budgets).

Flat timing checks the slew at every partition pin against the
specification's 320 ps and against the view's ``max_transition``. Against
320 ps alone the top of 2c79358 misses on four ``ix_data`` pins of u_slice3
and on ``rb_page_data[326]`` of the aligner (run record Flat timing: pin slew
and the views). Against the limits above most of its partition pins miss,
since that top was built with no pin limit.

Loops and buffers
-----------------

Update loop
~~~~~~~~~~~

A sampled event reaches all four tables in 10 cycles without contention,
against the limit of 14. The exact edges are in the interface specification,
Update loop. The table below places each cycle on the floorplan.

=====  ============  ===============================  ==================================================
cycle  level         place                            step
=====  ============  ===============================  ==================================================
0      source slice  under its north edge             event register, credit taken
1      top           band, midway to the owner        routed to the owner by entry bits 1:0
2      owner slice   under its north edge             written into the source's queue (depth 4)
3      owner slice   count bank                       pick registered, credit returned
4      owner slice   count bank                       counts updated in one cycle
5-7    owner slice   count bank                       log2 of both counts, difference and scale, round
                                                      and clamp, broadcast register at 7
8      top           band, midway                     broadcast routed to all four slices
9      every slice   under its north edge             broadcast input register
10     every slice   table                            entry written, seen by lookups from cycle 11
=====  ============  ===============================  ==================================================

The 4 spare cycles would take one more top stage on each of the two crossings
(12 cycles) if placement needs it. The pick has its own cycle because pick and
count update together are about 790 ps in LVT at SS.

=============================================  ====================================
update-loop latency                            value (cycles)
=============================================  ====================================
planned, without contention                    10
limit                                          14
measured at the ports by the workload bench    10
=============================================  ====================================

Event credits and owner queues
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each source holds 4 credits for each owner. A credit taken with the event at
cycle 0 is returned with the pick at cycle 3, passes a top stage at 4, is
captured by the source at 5 and counted at 6, and can be taken again by the
event of cycle 7. The credit loop is therefore 7 cycles.

One source can send 4 events in 7 cycles to one owner, while the owner picks
one event a cycle from its four queues. Each owner queue is 4 deep and its
source holds 4 credits. A queue entry and its credit are freed together at the
pick, which keeps the queues from overflowing, and no event that is sent is
dropped.

LLR queues
~~~~~~~~~~

The aligner issues an index beat only with a credit for the slice LLR queues,
which fill and empty together. With the pop one edge after the push, a credit
taken at edge ``a`` comes back in 7 edges:

- ``a+1`` top ix stage, ``a+2`` slice ix input register
- ``a+3`` lookup pushed into the LLR queue, and the hub's pop register set
- ``a+4`` top ``llr_credit`` stage, ``a+5`` aligner credit input register
- ``a+6`` credit counted, ``a+7`` the next index beat issued on it

The queue of 16 beats covers the loop with 9 to spare, enough for one more
top stage on the index and credit paths.

Merge queue and dec_llr
~~~~~~~~~~~~~~~~~~~~~~~

A pop set in the hub's pop register at edge ``P`` is captured by the slices at
``P+1``, leaves the slice output register at ``P+2`` and is captured by the
merge at ``P+3``. Up to 3 beats are thus in flight between pop and merge, and
the pop logic sees a drain of the merge one edge late through the registered
copy of ``dec_llr_ready``. Four beats of merge queue keep one pop a cycle with
``dec_llr_ready`` high, and the merge holds 6.

The merge pops only into space not reserved for beats in flight and cannot
overflow. ``dec_llr_ready`` drives the load enable of the output register
directly, after its 310 ps input delay, so no beat is lost or repeated.
Because the output register also loads whenever it is empty, ``dec_llr_valid``
rises whatever the state of ``dec_llr_ready``. A decoder that waits for valid
before it raises ready would otherwise deadlock.

Ring write buffer
~~~~~~~~~~~~~~~~~

Index writes and return reads each move one beat a cycle and alternate
between the ring's two macros. When both fall on one macro, the read goes
first and the write waits one cycle in a one-entry buffer.

A return that ends early on an even beat jumps to beat 0 of the next codeword,
which would put two successive reads on one macro. With a buffer in the
macros alone, each such jump can leave one more write waiting while both
streams run without a pause, so no fixed depth bounds it. We therefore keep
beat 0 of each codeword in registers, one for each codeword of the ring, and
never in a macro. Successive reads then never fall on one macro, nor do
successive writes, so a waiting write always lands in the next cycle and one
entry is enough for any traffic. An assertion in the RTL holds this, and the
return_errors run drives nine even early ends inside one busy stretch.

Page write registers
~~~~~~~~~~~~~~~~~~~~

The read for beat ``j`` of a page at offset ``o`` is word ``j + 1 + q``,
where ``q = o >> 6`` (-4 to 3), and the first window word, word ``q``, is
read one cycle before beat 0. A word outside 0 to 255 is never read, and
the shifter takes ``FILL[p]`` in its place. A bank therefore has at most 256
reads a codeword (``256 - q`` for ``q >= 0`` and ``257 + q`` for ``q < 0``)
against 256 writes a set, and at offsets from -64 to 63 it is busy in every
cycle at full rate.

Banks at different offsets finish their reads in different cycles. Take
codeword ``k`` in cycles 0 to 255, with its first window word read in cycle
-1, page 0 at offset 0 and page 1 at -1. Page 0 reads words 0 to 255 in
cycles -1 to 254 and page 1 in cycles 0 to 255. The set for codeword ``k+2``
goes into the same banks. Written in step, it could start only at cycle 256,
after page 1's last read, and would write word 255 in cycle 511, when page 0
must read word 0 for codeword ``k+2``. That codeword would slip a cycle, 513
cycles per two codewords.

Each page therefore has a one-word write register, and the next set is
accepted one cycle early, so that its first beat waits in the input register
in cycle 255, the cycle of the old set's read for beat 255. A word is written
from the input register unless its page's bank is read in that cycle. It
then moves to the page's write register and is written one cycle later, and
the page's following words go the same way until the input register runs
empty. The choice is made by the read that the word meets, not by the
offsets, so with a set that arrives at the earliest cycle the late pages are
those with ``q`` of -1 or less in the codeword still reading the set. A set that arrives later writes in step, and so does a late page
after any gap on ``rb_page``. Page 0 then writes in cycles 255 to 510 and
page 1 in 256 to 511.

Each page is released for reading on its own. A page's bank is read for the
next codeword only from the cycle after its word 255 is written, whether
that word is written in step or from the register, so page 0 reads word 0
in cycle 511 while page 1 writes its word 255 in its own bank, and page 1
reads from cycle 512. A bank never takes a read and a write in one cycle,
because a word meets at most one read of its bank, and the rate is one
codeword every 256 cycles at offsets of any sign. The bench's late_write
segments time the first LLR beats of successive codewords at exactly 256
cycles, with pages 0 and 1 at 0 and -1 and with all six pages at 0, -1, 255
and -256, and change the offsets between codewords while page 1 writes late,
with and without a gap on ``rb_page``.

Index ring and decoder allowance
--------------------------------

Each slice keeps its indices in one ring of 512 beats, two codewords, in its
two fakeram_256x128 macros. Beat ``b`` of codeword ``k`` lies in macro
``b mod 2`` at address ``{k mod 2, b / 2}``. A word holds the 16 indices
(96 bits at 64 entries, 112 at 128) and the beat's 2-bit generation, and the
other bits are written as zero. The ring is released beat by beat. A return
beat frees its ring beat when it is read, and a failed or early-ended return
frees the rest of its codeword at once. The four slices take every return
beat at the same edge and release the same ring beats, so the aligner counts
free ring beats from slice 0's releases, and an assertion in the RTL holds the
four counts equal. It issues beat ``j`` of codeword ``k+2`` only after beat
``j`` of codeword ``k`` has been read in every slice.

The decoder allowance ``D`` follows from the ring. At full rate the aligner
issues beat ``j`` of codeword ``k`` at ``a + 256k + j``. Let ``L_out`` be the
edges from the issue of an index beat to the transfer of its LLR beat with no
stall, and ``L_free`` the edges from the transfer of a return beat to the
first issue that can use the ring beat it frees. The last LLR beat of ``k``
leaves at ``e = a + 256k + 255 + L_out``, return beat ``j`` of ``k`` is
transferred at ``e + D + j``, and beat ``j`` of ``k+2`` is due at
``a + 256(k+2) + j = e + 257 - L_out + j``. The rate holds while::

    D <= 257 - L_out - L_free

==========  ===================================================================  ==============
term        planned edges                                                        cycles
==========  ===================================================================  ==============
L_out       ix stage, slice ix register, lookup and pop register, slice pop      8
            capture, slice output register, merge capture, ``dec_llr`` output
            register, transfer
L_free      top bit stage, slice bit register, ring read and release, top free   6
            stage, aligner release register, ring count, issue
D           257 - 8 - 6                                                          about 243
==========  ===================================================================  ==============

=====================  ===============  ================================================
figure                 planned          measured by the workload bench (decoder_latency)
=====================  ===============  ================================================
DECODER_ALLOWANCE      about 243        238
=====================  ===============  ================================================

A slower decoder slows the block by back-pressure only.

Clocking
--------

There is one clock, ``clk``, with no other domain and no divided clock. It
runs at 888.8 ps (1.125 GHz) in the func mode, with ``scan_en`` low, and at
5.0 ns (200 MHz) in the shift mode, with ``scan_en`` high.

The clock pin is on the west edge at the band. A trunk runs east along the
band and feeds the top's registers and one tap per partition, to the aligner's
clock pin on its south edge and to each slice's on its north edge. A branch
runs north into the hub. Each partition builds its own tree from its pin. The
top sets its taps so that top and partition registers see one arrival, within
30 ps at SS between the mean arrivals of the levels, as measured by flat
timing.

A partition's insertion delay is the mean clock arrival at its flops, from its
clock pin, as flat timing counts it. The top measures it at SS and FF on the
partition's own netlist and SPEF before its tree is built, and balances its
taps to it with whole delay cells. The midpoint of the timing model's
shortest and longest clock path, used before, lies under that mean because
the memories' clock pins set the shortest path:

============  ==============  ==============  =============================
partition     mean, SS / FF   midpoint, SS    flops, earliest to latest, SS
============  ==============  ==============  =============================
llrc_slice    199.1 / 122.4   179.0           185.2 to 212.7
llrc_aligner  398.8 / 267.1   355.2           345.1 to 475.6
============  ==============  ==============  =============================

The figures are for the views of slice flow d88de73 and aligner flow 33ad4f8.
The aligner's tree is dominated by wire and scales less from SS to FF than the
top's buffers, so at FF it arrives about 45 ps after the top when the two
agree at SS. Only SS is balanced.

The aligner's insertion also sets the window of its read-buffer data inputs.
Their input delay counts from a reference register, and the derate acts on
the whole of both clock paths, so at SS the early and late halves of the
two take about 0.3 ps of the window for each picosecond of insertion (run
record Aligner read-buffer windows at sign-off). The aligner's tree
therefore drives no reach or split buffer that drives no wire, its clock pin
stands in the middle of its south edge and each channel's registers get a
head buffer (Aligner floorplan), which took the mean at SS from 406.8 to
366.3 ps at global route. Its page and sense data input registers are
balanced 40 and 30 ps ahead of the other registers (``balance_leads``),
within the 44.4 ps that a port register may lie from the mean. Once
extracted, the page registers of the build at 39a8505 lay 46.3 ps ahead at
SS. The page branch arrives early of itself and lies within the balance's
10 ps tolerance of the target less 45 ps, and of the target less 40 ps too,
so a smaller lead leaves the tree as it is.

Clock gates (llrc_clock_gate) sit on the page-bank control and write
registers, the index and LLR pipeline groups, the table entry groups, the LLR
queue entries and the count banks. Each gate is held open while its
partition's reset is asserted, because a synchronous reset acts only at a
clock edge. A closed gate would keep the counts at their power-up values and
the table defaults would never load. The test enable is ``scan_en``, which
opens every gate in shift.

Reset
~~~~~

``rst_n`` is synchronous and active low. It is registered twice at the top
(stages 1 and 2), and stage 2 is the ``rst_n`` of every partition, which
registers it once more (stage 3). The top's own registers take a third stage
at the top too, so every register in the block enters and leaves reset at the
same edge.

Each ready pin (``rb_page_ready``, ``rb_sense_ready``, ``dec_bit_ready``) and
``dec_llr_valid`` is ANDed at the top with all three stages. Stage 1 brings
it low from the cycle after ``rst_n`` is sampled low, and stage 3 keeps it low
until every register is out of reset. With stage 1 alone, a reset of one or
two edges would let ready rise before the third stage had reset the
partitions. If ``E`` is the edge that first samples ``rst_n`` high, the
stages rise after ``E``, ``E+1`` and ``E+2``, and the first transfer can
happen at ``E+3``.

The AND of the three stages is not built as one gate with one net to the four
outputs, which lie on the west edge and on the notch, 200 um apart. Each gated
output has its own register (``ports_open_page``, ``ports_open_sense``,
``ports_open_llr``, ``ports_open_bit``) that takes ``rst_n`` and stages 1 and
2. Since each stage takes the one before, that register holds after every edge
what the AND of the three stages holds, so the outputs' behaviour is the same
(bench assertion ``port_gates_equal``). The top's placement puts each register,
its gate and the port buffer in the rows nearest the output's pin, so the
output path has no wire from the reset stages in it. Those registers stand up
to 130 um from the band, so the top's tree gives each a clock tap of its own
beside it, fed from the nearest leaf of the top's trunk, and the balance moves
these taps as it moves the others.

Routing and power
-----------------

============  =============  ==========================================  ==============
level         signal layers  power                                       IR drop share
============  =============  ==========================================  ==============
llrc_slice    M1 to M5       M1 and M2 rails, M5 straps                  0.5%
llrc_aligner  M1 to M5       M1 and M2 rails, M5 straps                  0.5%
llrc          M1 to M7       M8 and M9 mesh, M5 straps in the band       2.5%
============  =============  ==========================================  ==============

The partitions bring their supplies out as M5 straps across the core and over
the macros, whose supply pins are M4 stripes. The top's M8 and M9 mesh covers
the whole L, with via stacks down to the partitions' M5 straps and to the
top's own M5 straps in the band. The long buses use M6 and M7 over the
partitions.

Static IR drop is limited to 3% per rail. The drops of the two levels add,
and the top's mesh carries most of the current, so the top gets 2.5% and
each partition 0.5% (15.8 mV and 3.2 mV at 0.63 V). The macros count 1.5 mW
(fakeram_256x64) and 2.5 mW (fakeram_256x128), which is 18 mW in the aligner
and 5 mW in each slice. The logic's power comes from the workload run's
activity. The top is fed at bumps on a 50 um grid per rail, in rows 50 um
apart with VDD and VSS alternating 25 um apart along each row. One row runs
along the aligner's strap middle (y = 212.76 um) and another 6.4 um from the
slices' (y = 62.76 um). A bump is kept where the M9 strap of its rail under
the pad's centre runs the pad's whole height, which gives 39 VDD and 33 VSS
bumps, each given to sign-off as points on the straps under its pad. Only the
strap's length is checked, so the VDD pads at x = 372.33 um and x = 217.33 um
reach 2.3 um past the east edge and 4.1 um into the notch, fed on two straps
each. A partition is
fed through its M5 pins.

Power grid of the top
~~~~~~~~~~~~~~~~~~~~~

We size the top's grid from the current of each partition at SS and from the
resistance of one crossing between the top's M9 and a partition's M5 strap.
The partitions' sign-off runs give their power at SS on the workload (slice
flow d88de73, aligner flow 33ad4f8):

============  ==========  ====================  ==================  ================
partition     power (mW)  current at 0.63 V     M5 straps per rail  current a strap
============  ==========  ====================  ==================  ================
llrc_slice    20.0        31.8 mA               32                  0.99 mA
llrc_aligner  77.7        123.3 mA              70                  1.76 mA
============  ==========  ====================  ==================  ================

The sheet and cut resistances are the ones that sign-off uses for ASAP7:
0.463 ohm a square on M5, 0.401 on M8 and M9, 11.8 ohm a cut on V5, 8.2 on V6
and V7 and 6.3 on V8. One crossing from an M9 strap down to a partition's
strap adds up as follows, with ``n`` rows of cuts in the stack below M8:

=====================================  ======================  ==============
part of the crossing                   resistance              value
=====================================  ======================  ==============
V8, 17 x 13 cuts under a 1.5 um strap  6.3 / 221               0.03 ohm
V7, V6 and V5, one column of n cuts    (8.2 + 8.2 + 11.8) / n  14.1 ohm at 2,
                                                               1.3 ohm at 21
partition's M5 strap, 0.12 um wide     0.463 / 0.12            3.9 ohm a um
=====================================  ======================  ==============

The partition's strap, not the mesh, sets the drop. Sign-off's analysis
takes each partition's current into its M5 pin straps at their middle, the
point farthest from the strap ends, so a strap's whole current must run
along the strap to the nearest crossings of its rail. With the mesh of commit
fe8bea5 (M8 straps of each rail every 10 um, stacks of two rows) the aligner's
strap middle lay 0.8 um from a VDD crossing and 4.2 um from a VSS one. A model
of one strap with its crossings then gives 10.8 and 14.9 ohm, or 19 and
26 mV at 1.76 mA, against the 25.2 and 31.7 mV that sign-off found, which
leaves 5 to 6 mV between the bumps and the crossings.

The grid is therefore built around the partitions' strap middles:

- M8 straps come in pairs, VDD and VSS 1 um apart. Their pitch of 10.26 um is
  the one nearest 10 um that fits a whole number of pitches (14) between the
  slices' strap middle (y = 69.12 um) and the aligner's (y = 212.76 um), so
  that one pair straddles each middle with both strap edges 0.5 um from it.
  The flow takes both middles from the partitions' pins and derives the pitch
  and offset, so new views move the pairs with them.
- The stacks on those two pairs get 21 rows of cuts in three stacks of seven
  (1.3 ohm). One stack of 24 rows, all that a 2 um strap holds, had an M6
  landing 1.9 um tall, against the 640 nm that M6 may be across its
  direction, and its M5-M6 and M6-M7 enclosures differed, so the landing
  bent (sign-off's drc: 306 and 77 markers, run record Top closure, DRC and
  LVS). Seven rows give a rectangular landing of 54 by 534 nm, and the three
  stacks stand 640 nm apart, 106 nm between landings. With 24 rows the
  strap model gave 4.1 ohm for both rails, 7.2 mV for an aligner strap and
  4.1 mV for a slice strap; the 0.17 ohm more of 21 rows adds at most that
  much in series, about 0.3 mV for an aligner strap. Sign-off's ir check on
  the routed top of 6056b01 with its stacks so replaced gave 12.6 mV (2.00%)
  on VDD and 12.3 mV (1.95%) on VSS, against 1.91% and 1.85% with 24 rows
  (run record Top closure, Stacks in groups of seven rows).
- Every other stack keeps two rows. The three stacks on a strap of the two
  pairs lie inside the footprint of the one they replace and close at most
  the same 30 M6 tracks under it, 3% of the 2,000 M6 tracks over the slices;
  the M6 tracks elsewhere are as they were.
- M9 stays at 1.5 um straps on a 5 um pitch, so every bump lands on straps of
  its rail as before.
- The bump rows run along the aligner's strap middle (below), which brings
  the feed points of both rails within 7 um of the aligner's pairs.

On a trial of this grid, sign-off's ir check gave 12.0 mV (1.91%) on VDD and
11.7 mV (1.86%) on VSS, both at the aligner's strap middle (run record Top
closure, Static IR drop). The pairs and stacks alone gave 16.7 and 14.9 mV,
so about a third of the gain came from the bump rows.

The partitions' own straps could carry more. At 0.312 um, a width of the
layer's table, a strap would have 1.5 ohm a um, less than half of today's,
and would hold two columns of cuts. That is a change of the partitions' grid,
not made here.

Scan
----

Scan uses mux-D scan flops (SDFHx1, with the same inverted output as the
flop it replaces), swapped in before placement and stitched by location after
it. Each chain has its own pair of top ports, and shift runs at 5.0 ns with
``scan_en`` high. The scan ports stand in the RTL with their outputs tied
low.

================  ======  ========================  ================  =====================
level             chains  top scan ports            flops (estimate)  longest chain (flops)
================  ======  ========================  ================  =====================
llrc (own)        4       ``scan_in[3:0]``          3,800             950
llrc_aligner      4       ``scan_in[7:4]``          3,200             800
slice ``k``       2       ``scan_in[9+2k:8+2k]``    3,300             1,650
================  ======  ========================  ================  =====================

The 16 chains use all 16 scan port pairs. The longest chain takes about
8.3 us to load at 5.0 ns a bit.

In the func mode the top's constraints take the setup paths from
``scan_in`` as false and keep their hold. A scan input reaches only the SI
pin of its chain's first flop, through buffers, inverters and delay cells,
and that flop's mux takes D while ``scan_en`` is low. The own check
scan_inputs proves this on the sign-off netlists of all three levels: it
traces each input's fan-out without constraints, then reads the func mode's
constraints and requires a logic 0 on the SE pin of every flop reached. Its
bad case (tests/cases/scan_inputs_bad) fails on a NAND gate in a scan
input's path and on an enable that is inverted. Without the exception, an
input's 445 ps budget and a link of 300 um to slices 2 and 3 left the links
27.2 ps short at SS in a mode where they carry no data.

``scan_en`` reaches about 23,400 scan flops and every clock gate's test
enable. The func mode holds it low by case analysis. The shift mode sets no
case analysis on it, so that its tree is timed against the 5.0 ns shift clock
with the 2,000 ps outside budget of every shift port, and the flops' data
inputs are timed at that period too, as in a slow capture. The partitions'
Liberty views carry no arc on ``scan_en``, so the top times its own tree up to
the partition pins, and the flat timing run times the whole path.

We timed the shift mode this way with signoff's slack check on the sign-off
databases of the slice (flow d88de73), the aligner (flow 33ad4f8) and the top
(commit fe8bea5), against the same databases with the old constraints:

=========  ==================================  ===================================  ===============================
level      shift setup at SS, before / after   shift hold at SS / FF, before        after
=========  ==================================  ===================================  ===============================
slice      +2,620.1 / +2,381.6 ps              +16.2 / +5.3 ps                      -16.8 / -9.4 ps, ``scan_en``
aligner    +2,486.2 / +2,042.5 ps              0.0 / -51.5 ps, ``rb_page_data``     unchanged
llrc       +2,378.2 / +94.4 ps                 +0.5 / -37.8 ps, ``rb_page_data``    unchanged
=========  ==================================  ===================================  ===============================

The slice misses hold from ``scan_en`` at 9 LLR queue registers at SS and 14
at FF, because the partition flows take every path from ``scan_en`` as false
in repair and so never repair its hold. The top's flow repairs that hold, and
its own ``scan_en`` paths keep +31.7 ps at SS and +16.8 ps at FF, the
aligner's +3.2 ps and +23.2 ps. The top's ``scan_en`` runs through a string of
about twenty repeaters along the band and arrives at its last flop 2.6 ns after
its pin, which leaves 94 ps of setup at SS.

The top's sign-off ends the path at the partition pins. The flat timing run
in the shift mode, on the netlists and parasitics of the same three runs,
times it through: ``scan_en`` reached slice 3's LLR queue registers 339.8 ps
late at SS, and it arrived at every partition pin after the partition's
2,000 ps budget, at slice 3 by 2,705 ps. The partition flows now repair hold
on ``scan_en`` (the slice signs off with it), and the top's placement builds
``scan_en`` a tree in place of the string: the loads are split in halves
across the wider side of their spread until each group has at most 24, with a
BUFx6f at each group's centre, then groups of 8 under BUFx12f branches, and a
BUFx16f root beside the port buffer. For 3,791 loads that is 182 buffers in
four tiers. In make signoff at 875ec09 the top's sign-off gives the shift mode
+2,226.1 ps of setup at SS, and flat timing +1,566.6 ps at the least through
every partition's ``scan_en``.
