# Douai-LLRC

Douai-LLRC is the pattern-conditioned LLR compensator of an SSD controller's
soft-decode path. For every cell of a soft-read TLC codeword it looks up a
6-bit LLR in a table indexed by the cell's read region and the states of the
same column on the two neighbor wordlines, and it trains that table from the
decoder's corrected bits. It takes 64 cells a cycle, one 16,384-cell codeword
every 256 cycles at 1.125 GHz, in ASAP7. The design has an aligner partition,
four instances of one slice partition and a top, on an L-shaped outline.

![llrc, routed](runs/llrc.png)

The routed top of make signoff at 8d773f8 (run record make signoff at commit
8d773f8), drawn from its GDS and DEF by
flow/top_picture.py: the four slices along the south edge with their two
index macros each, the aligner in the north-west arm with its twelve page
banks, the top's own cells (orange) in the band and the hub, and the pins on
the west edge and on the notch's two inner edges, where the decoder sits.

## Targets and results

The design is not signed off. Make signoff at 2c79358 built and signed off
every level with the RTL before the fix of design review R22 and the page
store change and with the first budget set, and release 1.0 is its
hand-off. Make signoff at 8d773f8 (run record make signoff at commit
8d773f8) built every level from a clean checkout on the new RTL and the one
rebudget, with three ECO rounds in the aligner. Make signoff at a5594e2 ran
again in its folder, where no layout stage had to run again, and wrote the
whole block's views inside make: the slice signs off, the aligner misses
only on its page data inputs, and the top is SIGNOFF OPEN, with its slack
met, one routing violation and the views' pin limits missed. Flat timing of
all three levels on their extracted parasitics meets setup and hold, and
misses 8 partition budgets and 50 of the views' pin limits. Earlier
builds of the new RTL (346eb7d, 39a8505, f159a55) are in their run records.
Figures marked as estimates rest on the memories' typical-only timing
view, on their fixed power figures, or on the partitions' Liberty abstracts.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 256 cycles a codeword | 256 | every level's sign-off bench, make ci at eb2252f |
| update-loop latency | 14 cycles | 10 | bench, make ci at eb2252f; gate level on every level's sign-off netlist (own update_loop), make signoff at a5594e2 |
| decoder latency allowance | given by the specification | 238 cycles | bench decoder_latency, make ci at eb2252f |
| routed setup at SS / hold at FF, llrc_slice | 0 ps or better | +5.9 ps / +9.1 ps (estimate where a path meets a memory), shift mode included | slice sign-off, make signoff at 8d773f8 (the same at f159a55) |
| routed setup at SS / hold at FF, llrc_aligner | 0 ps or better | -6.9 ps (``rb_page_data``, 70 endpoints) / -1.7 ps (-2.3 ps at TT, ``rb_page_data[74]``); met elsewhere | aligner sign-off, make signoff at 8d773f8 (f159a55, one ECO round: -14.6 / -9.1 ps at TT; 346eb7d: -101.7 / -47.1 ps); +13.8 / +9.4 ps with the first budget set at 2c79358 |
| routed setup at SS / hold at FF, llrc | 0 ps or better | +4.9 ps / +5.4 ps on the partitions' views, both modes | top sign-off, make signoff at a5594e2 on the layout of 8d773f8; +2.2 / +5.6 ps at 2c79358 |
| flat setup at SS / hold at FF, one slice constraint set in four contexts | 0 ps or better | +0.1 ps at SS (an aligner clock gate's enable) / +7.9 ps at FF, both modes | own flat_timing of make signoff at a5594e2 on the netlists and SPEF of 8d773f8; setup -82.3 ps on the read-buffer inputs at 2c79358 |
| read-buffer and decoder port budgets | 445 ps and 310 ps, in and out | set in the top's constraints; met on the partitions' views and in flat timing | top sign-off and own flat_timing, make signoff at a5594e2 |
| partition pin slew in flat timing | 320 ps | 231.5 ps at the aligner's ``rb_page_data``, 149.3 ps at u_slice3 ``slice_id``; 50 misses against the 20 to 25 ps that the views declare | own flat_timing, make signoff at a5594e2 |
| skew between levels at SS | 30 ps (aim) | 21.3 ps in both modes | own flat_timing, make signoff at a5594e2 |
| port skew | 44.4 ps | slice 23.2 ps, aligner 41.0 ps (46.3 ps at 39a8505), top 29.3 ps | sign-off runs of make signoff at a5594e2 |
| slew | 320 ps | met at every level; at the top 431 partition pins miss the views' 20 to 25 ps (Open) | sign-off runs of make signoff at a5594e2 |
| clock slew | 60 ps | slice 41.3 ps, aligner 20.6 ps, top 26.4 ps | sign-off runs of make signoff at a5594e2 |
| static IR drop, 3% a rail | 0.5% a partition, 2.5% the top | slice 0.220%, aligner 0.268%, top 2.44% on the worst rail, VSS (estimates) | sign-off runs of make signoff at a5594e2 |
| power at SS, workload | not limited | slice 20.11 mW each, aligner 77.20 mW, top 169.93 mW with the partitions (estimates) | sign-off runs of make signoff at a5594e2 |
| DRC and LVS | clean | the DRC deck and LVS clean at every level; the top's routing check finds one M2 spacing violation (Open) | sign-off runs of make signoff at a5594e2 |
| routing layers | M1 to M5 in a partition, M1 to M7 the top | met at every level | sign-off runs above |
| SLVT share | at most 25% | slice 5.7%, aligner 20.9%, top 8.9% (final) | own check_slvt, make signoff at a5594e2 |
| starting utilization | 54% | slice 54.0%, aligner 54.0% | floorplan, 2b72b44 |
| channels between partitions | at most 12 um | 8.32 um at the widest of the three between partitions; the band, the top's own region, 17.28 um | floorplan check, make signoff at a5594e2 |
| die area | slice 11,700, aligner 22,800, top 103,700 um2 | 11,694, 22,774, 103,693 um2 | sign-off runs of make signoff at 2c79358; the aligner's at 39a8505 |
| mutants caught | 85% of 30 and 70% of 20 in control logic | 29 of 30 at every level; control 20, 16 and 20 of 20 (slice, aligner, top) | make ci at eb2252f; the slice's control 20 of 20 with the generation run's held return, signoff --only bench,mutants at 811aa81 (run record Mutants on the new RTL) |
| coverage, lines and branches | 90% | 100% and 100% (670 lines, 258 branches) | make ci at eb2252f |
| cells (synthesis) | about 20,000 a slice, 19,000 aligner, 10,000 top | 20,027, 21,953, 7,736 | slice and aligner 346eb7d; top make signoff at 2c79358 |

The sign-off runs on record:

| level | sign-off |
|---|---|
| llrc_slice | make signoff at a5594e2 and at 8d773f8: SIGNOFF PASS, 27 checks passed (figures recorded in runs/signoff.csv); f159a55 and 346eb7d: SIGNOFF PASS |
| llrc_aligner | make signoff at a5594e2 and at 8d773f8: SIGNOFF OPEN on slack alone (setup -6.9 ps at SS on ``rb_page_data``, hold -2.3 ps at TT and -1.7 ps at FF on ``rb_page_data[74]``, in both modes), each item a pending row; 26 checks passed, mutants, gatesim, DRC, LVS and IR among them; figures recorded in runs/signoff.csv. At f159a55 (one ECO round): setup -14.6 ps, hold -9.1 ps at TT on a scan link. At 346eb7d: setup -101.7 ps, hold -52.9 ps |
| llrc | make signoff at a5594e2: SIGNOFF OPEN, 25 checks passed, slack (setup +4.9 ps at SS, hold +5.4 ps at FF), DRC, LVS, equiv, IR (1.99% VDD, 2.44% VSS), mutants and gatesim among them; open on routing (one M2 spacing violation that the ECO stage's router left), electrical (the views' pin limits: 431 partition pins over their slew limit at SS, the worst ``u_aligner/rb_page_data[279]`` at 229.0 ps against 25 ps, and 10 outputs over 4 fF, the worst ``u_aligner/rb_page_ready`` at 25.7 fF) and levels (the aligner), each item a pending row; figures recorded in runs/signoff.csv. Make signoff at 8d773f8, on the same layout: SIGNOFF FAIL on routing, which had no pending row yet, and on slack only through a stale row that covered the whole check and under which nothing failed. Make signoff at 2c79358: SIGNOFF OPEN on levels alone (27 checks passed) |

The RTL is frozen at commit 559e208 (run record RTL freeze). Changed since:
the ring release (210ed89); the simulation-only guards of its assertion
(8ff012b, 490cfb4); one register of "every reset stage high" for each
gated output (d370e45, design plan, Reset), which the top places by the
output's pin, with the bench assertion ``port_gates_equal``; and the two
changes of this round, each for a finding of the design review: the page
store without the logic that no input sequence reaches, with the proof's
premises as assertions (1b611af; Page store logic that legal traffic never
uses), and every update written into all four tables whatever the
generation, with ``bc_gen`` and ``bc_in_gen`` gone from the slice (e780ea0;
R22).

`make signoff` last ran to its end in one run from a clean checkout at
2c79358, with an empty build folder and an empty HOME (3 h 53 min), and
repeated the build before it byte for byte. Release 1.0 is its hand-off
(release notes). It ran again from a clean checkout at 8d06a97 and was
stopped when the aligner's finish stage found 18 nets without wires after the
ECO round, each a hold cell beside a page input register that the
incremental global route had left without a guide (run record make signoff
at commit 8d06a97). The ECO stage now guides such nets. It ran from a
clean checkout at ed25cac and was restarted in the same folder when the ECO
stage's change of f159a55 landed (run record make signoff at commit
f159a55). It ran again from a clean checkout at d9ade35 and was restarted on
8d773f8 in the same folder once the partitions were built, to give the top
twelve route threads, and ran to its end at a5594e2 in that folder, where
the views stages and the sign-off runs ran again and no layout stage did
(run record make signoff at commit 8d773f8; 2 h 47 min), and ``make
handoff`` wrote the hand-off folder from that build. The aligner and the
top are not signed off, so it is not a release.

Closed: the RTL at full size with TABLE_ENTRIES = 64; the bench with its
twelve runs, from the interface specification and the reference model, now
with a check at the end of every segment of the generation run that every
table entry equals the LLR of its owner's counts (fails on the RTL of
2c79358 with 28 entries behind, run record Generation change and
broadcasts), and a segment that holds a return back over two generation
advances, which catches the slice's last control mutant; coverage and
mutants at every level on the new RTL, each survivor with a test or an
argument (run record Mutants on the new RTL); design review R22 and the page
store finding, fixed in the RTL; the page store proof as a step of ``make
ci``; the one rebudget, from flat timing of make signoff at 2c79358, with
every budget before and after in the design plan (Port budgets) and the
earlier ``free_count`` change recorded as a correction of the first set; the
partition views' pin limits (``max_transition`` and ``max_capacitance``);
flat timing's slew check at every partition pin and its view slack beside
the flat slack; the ECO stage's congestion report under one fixed name in
every round; each level's clock insertion and the derate lost on each
crossing (run record Clock insertion and derate), and the aligner's memory
clock lead timed on its routed layout; the slice built and signed off on the
new RTL and the rebudget; the aligner's clock tree 40 ps shorter at SS (its
clock pin in the middle of its south edge, a head buffer for each channel's
registers) and plain SLVT hold delay at its read-buffer inputs, which close
the sense inputs and take the page inputs from -101.7 to -29.4 ps (run record
Aligner read-buffer windows at sign-off); with that aligner, the read-buffer
crossing meets setup and hold in flat timing at the top's global route (page
data +41.1 ps at SS, worst aligner pin slew 297.6 ps); the ECO stage's guide
for local nets and its removal of sized delay cells, which ``remove_buffers``
had refused without an error; the ECO stage's constraints read after its
extracted parasitics, its fit of each read-buffer endpoint to its window,
the SLVT twin of the read-buffer registers and the slower twin of a leaf
clock buffer for a port register past the skew limit, which took the
aligner's page data from -29.4 to -14.6 ps in one round and met its port
register skew (41.9 ps), all at make signoff at f159a55 (run record Aligner
ECO: read-buffer windows, port registers and the budget reference); the
slice signed off again there; from make signoff at 2c79358, every check of
the top's sign-off but levels, flat hold, the skew between levels, the func
mode's ``scan_in`` exception with its proof, the whole-block abstract and
release 1.0; the whole block's views with ``max_transition`` on every input
and ``max_capacitance`` on every output from the driver and load of its own
constraints, each input's slew measured against its limit when the views are
written (integration notes, Timing and port budgets), with small-block cases
of the step in ``make ci``, written inside make by make signoff at a5594e2;
every pending row keyed to the check items it covers, read so by every
level's sign-off at a5594e2; the aligner's scan link hold, met with three
ECO rounds at 8d773f8; flat timing of every level on extracted parasitics on
the new RTL and the rebudget, which meets setup and hold (make signoff at
a5594e2 on the layouts of 8d773f8).

Open (the sign-off misses stand in signoff/pending with their figures):
- the aligner's own timing of its page data inputs. Three ECO rounds leave
  them -6.9 ps short of setup at SS (70 endpoints) and one of them -2.3 ps
  short of hold at TT (-1.7 ps at FF) in sign-off at 8d773f8 and at
  a5594e2. The stage
  chooses its reference register with both corners loaded, about 2 ps from
  sign-off's at SS, and its hold prediction after the reroute has been up to
  8.9 ps off. Flat timing of the routed levels meets setup and hold
  through these inputs, and the budgets do not move again;
- the top's electrical and routing checks. The top of make signoff at
  8d773f8 meets setup and hold on the views but drives 431 partition pins
  slower than the views' 20 to 25 ps limits (all 384 of the aligner's
  north-edge page pins, where the top has no row for a buffer, 229.0 ps at
  worst) and loads 10 partition outputs over 4 fF. Its ECO router left one
  M2 spacing violation on the notch's west edge, between the output wire of
  a buffer placed 1.2 um from the notch and the notch's routing
  obstruction;
- flat timing's budget and slew checks. On the layouts of 8d773f8 it
  reports 8 budget misses, each with flat slack to spare: the slices'
  ``ev_in_entry`` and ``ev_in_gen`` setup inputs by up to 33.7 ps, the
  aligner's ``scan_in[0]`` hold input by 8.2 ps and a slice's ``ev_credit``
  setup output by 6.8 ps. The check counts only the worst port of each
  context, direction, mode and corner, so the aligner's ``rst_n`` (-4.2 ps
  at FF) and ``rb_sense_last`` (-0.6 ps at SS) minima, which also miss,
  are not in its count (design plan, Budgets before and after rebudget);
  and 50 partition pins miss the views' declared
  limits (the aligner's ``rb_page_data`` at 231.5 ps, ``rb_page_valid``,
  and the slices' ``slice_id`` and ``scan_in`` on long top nets);
- flat and view slack differ by more than 10 ps in 422 (setup) and 506
  (hold) of 578 pin groups, the worst 50.5 ps of setup on ``rb_page_data``
  (8 to 87 ps at 2c79358); the causes are not yet traced (run record Flat
  timing: pin slew and the views);
- SIGNOFF PASS at the aligner and the top, a make signoff on the new RTL
  that runs to its end in one run from a clean checkout, and release 1.1.

The project's own checks and the floorplan check of make signoff at
a5594e2, on the layouts of 8d773f8: flat_timing FAIL (setup +0.1 ps, hold
+7.9 ps; 8 budget misses, each the worst port of a context, direction, mode
and corner, and 50 pin slew misses against the views' limits; above),
check_slvt PASS, scan_shift PASS (22 chains, 31,365 flops across the three
levels), scan_inputs PASS (16 scan inputs, each ending on one SI pin held by
SE 0 in the func mode), four_state PASS (5 runs), update_loop PASS (10
cycles against 14); check_floorplan 18 checks, 0 misses.

The specification's size limits allow 40,000 cells for a slice, 38,000 for
the aligner and 20,000 for the top, twice its estimates. We size to the
estimates, and the limits only bound the size check.

The interface specification gives the ports, registers and cycle behaviour,
the design plan the floorplan, budgets and clocking, the design review the
faults found in the plan and the tests that cover them, the integration
notes what chip integration needs to place, power, clock and time the block,
and the release notes what each release holds and leaves open.

## Tools

The flow needs the tools installed on the build machine: Yosys with
read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, the
OpenROAD flow's ASAP7 platform files in `$FLOW_HOME/platforms/asap7`, Python 3,
GNU make, and SymbiYosys (sby) with Yices for the page store proof. Sign-off is the machine's `signoff` command, configured in
signoff/ for each level; only its SIGNOFF PASS counts as signed off.

## Use

    make ci                  # the test command: what CI runs (.ci/run calls it)
    make llrc_slice-place    # one level through placement; llrc_aligner, llrc alike
    make llrc_slice          # one level to GDS and its hand-off views
    make signoff             # every level to GDS, signoff at each level, the own scripts
    make handoff             # the hand-off folder: GDS, abstracts, netlists, SPEF, SDC, manifest
    python3 model/gen_cases.py   # regenerate tests/cases from the reference model

`make ci` runs `signoff run --only lock,design,bench,mutants` at every level,
`signoff run --only coverage` at the top, the slice flow through global
placement, `signoff run --early` on every level, the floorplan check, the
cases of the views' pin-limit step and the page store proof (scripts/page_store_proof.sh, which needs sby and yices).
On a clean clone with an empty HOME it passed its 14 steps in 1221 s (wall
time of make ci; 20 min 22 s for .ci/run) at commit 11ed6d1; the commit after it changes only the README and a run record. Build results go to
build/, which should be a link to a scratch folder.
