# Douai-LLRC

Douai-LLRC is the pattern-conditioned LLR compensator of an SSD controller's
soft-decode path. For every cell of a soft-read TLC codeword it looks up a
6-bit LLR in a table indexed by the cell's read region and the states of the
same column on the two neighbor wordlines, and it trains that table from the
decoder's corrected bits. It takes 64 cells a cycle, one 16,384-cell codeword
every 256 cycles at 1.125 GHz, in ASAP7. The design has an aligner partition,
four instances of one slice partition and a top, on an L-shaped outline.

![llrc, routed](runs/llrc.png)

The routed top of commit fe8bea5 (run record Top back end on the partitions'
final views, Grid rework), drawn from its GDS and DEF by `make llrc-picture`:
the four slices along the south edge with their two index macros each, the
aligner in the north-west arm with its twelve page banks, the top's own cells
(orange) in the band and the hub, and the pins on the west edge and on the
notch's two inner edges, where the decoder sits.

## Targets and results

The design is not signed off. Figures marked as estimates rest on the
memories' typical-only timing view, on their fixed power figures, or on the
partitions' Liberty abstracts.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 256 cycles a codeword | 256 | bench workload, 559e208 |
| update-loop latency | 14 cycles | 10 | bench workload, 559e208; gate level on every level's sign-off netlist (own update_loop), f05b685; hand-off netlists of the levels above (make handoff), 133dfa5 |
| decoder latency allowance | given by the specification | 238 cycles | bench decoder_latency, 559e208 |
| routed setup at SS / hold at FF, llrc_slice | 0 ps or better | +16.2 ps / +9.3 ps (estimate where a path meets a memory), shift mode included; every timing check passed | slice sign-off in make signoff at 07264c3 |
| routed setup at SS / hold at FF, llrc_aligner | 0 ps or better | -20.2 ps / +9.1 ps: 23 endpoints behind ``rb_page_valid``, whose path carries two HB4xp67 hold cells (222 ps at SS); hold, shift mode and output paths met | aligner sign-off in make signoff at 07264c3 |
| routed setup at SS / hold at FF, llrc | 0 ps or better | -139.8 ps / -37.8 ps on record, both at the aligner's ports, the top's own paths -43.0 ps / met (estimate, on the partitions' abstracts); the top of 6056b01 after one ECO round: -93.4 ps / -29.3 ps in sign-off's slack check, every miss at the aligner's ports, the top's own paths met; no full sign-off run | top sign-off, fe8bea5; route of 6056b01 (run record Top closure) |
| flat setup at SS / hold at FF, one slice constraint set in four contexts | 0 ps or better | -130.1 ps / -44.1 ps (hold -13.2 ps at SS), on every level's extracted parasitics with the top of fe8bea5 | own flat_timing, 440ee38 |
| read-buffer and decoder port budgets | 445 ps and 310 ps, in and out | set in the top's constraints; worst port path -139.8 ps at ``rb_page_ready``, from the aligner | top sign-off, fe8bea5 |
| skew between levels at SS | 30 ps (aim) | 54.4 ps, the aligner late; 15.1 ps with the routed top of 6056b01 (before its ECO round) | own flat_timing, 440ee38; the same script on the routed top's extraction, 6056b01 (run record Top closure) |
| port skew, llrc_aligner | 44.4 ps | 19.5 ps (76.8 ps on the floorplan before) | aligner sign-off in make signoff at 07264c3 |
| slew | 320 ps | slice and aligner met; top 158 pins over on record (none after the ECO round of 6056b01) | sign-off runs in make signoff at 07264c3; top sign-off, fe8bea5 |
| static IR drop, 3% a rail | 0.5% a partition, 2.5% the top | slice 0.231%, aligner 0.242%; top VDD 3.99%, VSS 5.03% on record; 2.00% and 1.95% with the grouped middle stacks on the routed top of 6056b01 (estimates) | partition sign-off in make signoff at 07264c3; top sign-off, fe8bea5; signoff grid, power and ir on the patched top of 6056b01 (run record Top closure) |
| power at SS, workload | not limited | slice 20.11 mW each, aligner 76.08 mW (estimates) | partition sign-off in make signoff at 07264c3; aligner breakdown in the run record Aligner power against the slice |
| DRC and LVS | clean | clean at every level | sign-off runs above |
| routing layers | M1 to M5 in a partition, M1 to M7 the top | met at every level | sign-off runs above |
| SLVT share | at most 25% | slice 4.3%, aligner 9.6%, top 3.6% (final) | own check_slvt, f05b685 |
| starting utilization | 54% | slice 54.0%, aligner 54.0% | floorplan, 2b72b44 |
| channels between partitions | at most 12 um | 8.1 um (slices), 6.0 um (aligner to hub); the band, the top's own region, 17.3 um | floorplan check, 49c47f0 |
| die area | slice 11,700, aligner 22,800, top 103,700 um2 | 11,694, 22,787, 103,693 um2 | sign-off runs above |
| mutants caught, top / slice / aligner | 26 of 30 and 14 of 20 | 29 / 29 / 24 of 30; the six aligner survivors are proved unreachable with legal traffic (scripts/page_store_proof.sh) | signoff mutants, 9e5a8a5 and d47786c |
| coverage, lines and branches | 90% | 100% and 100% at every level | signoff coverage, 559e208 |
| cells (synthesis) | about 20,000 a slice, 19,000 aligner, 10,000 top | 20,087, 22,056, 7,891 | synthesis, 2b72b44 |

The sign-off runs above are the full runs on record:

| level | sign-off, full run on record | flow commit | run record |
|---|---|---|---|
| llrc_slice | SIGNOFF FAIL: gatesim (a bench assertion fired at time 0, before the first reset, in every gate-level run; fixed at 8ff012b) and record (figures moved with the rebuild: timed endpoints 20,022 with the shift mode's ``scan_en``, recorded 16,142); 26 checks passed, every timing check among them. The run before, at fa758a4, was SIGNOFF PASS (28 checks) | 07264c3 (make signoff) | Slice port hold margins; this README, make signoff |
| llrc_aligner | SIGNOFF FAIL: slack (setup -20.2 ps at SS), gatesim (as the slice), record (figures moved), and clocks and electrical only on pending rows that nothing fails under any more (removed at 8ff012b); mutants open (24 of 30); 22 checks passed | 07264c3 (make signoff) | Aligner floorplan: page pins on the north edge, Sized hold delay at the page inputs |
| llrc | SIGNOFF FAIL: slack, slew, IR drop and the aligner's verdict are open; routing failed on a pending row left from the run before, record on figures not yet written (24 checks passed, DRC and LVS among them) | fe8bea5, on the partitions of d88de73 and 33ad4f8 | Top back end on the partitions' final views, Grid rework |

The RTL is frozen at commit 559e208 (run record RTL freeze); since then only
the ring release (210ed89) and the simulation-only guard of its assertion
(8ff012b) changed. Every level has been routed, streamed to GDS and given a
full sign-off run, whose misses stand in signoff/pending with their figures.

`make signoff` ran from a clean checkout of commit 07264c3 with an empty
build folder and an empty HOME, on a machine of 15 cores with nothing else
routing until the partitions were done (log of the run kept outside the
repository). Slice and aligner were built side by side to GDS and views (stage
times 86 and 75 minutes) (detailed routes of 0 violations, ECO rounds clean) and
signed off side by side while the top was built: the verdicts are in the
table above. The top was built on their views: global route ended at
-141.5 ps of setup at SS (every miss a ``rb_page`` input into the aligner),
hold +1.0 ps at FF, overflow 33; detailed route took 8,229 s to 0
violations and read -117.2 ps of setup and -18.9 ps of hold (SS) on the
flow's extraction. Its ECO round (2,582 s, 198 cells added, 0 router
violations) left -117.5 ps of setup at SS (TNS -12.41 ns), hold +9.8 ps at SS
and +8.5 ps at FF and no slew miss on the same extraction, so the top's
pending rows for hold and slew were taken out. Its GDS was written. Its
sign-off had, at the time of this commit, passed placement, grid, design,
crossings, equiv, LVS, routing, macros, parasitics, corners, power, coverage
and bench; slack failed on setup (-115.7 ps at SS at ``rb_page_data[344]``
into the aligner, 318 endpoints; output setup -34.3 ps at ``rb_sense_ready``
behind the reset stage) and on the stale hold row, electrical only on the
stale slew row (both rows were already taken out). The rest of that run, the
own scripts and the floorplan check were still running when these figures
were committed, so `make signoff` has still not been seen to end, and the top's
verdict in the table above is the run of fe8bea5.

Closed: the RTL at full size with TABLE_ENTRIES = 64, frozen except for the
ring release, which now takes one slice's free count after an assertion held
the four equal in every run (commit 210ed89); the bench with its
twelve runs, from the interface specification and the reference model, with
every case of Requests that meet stated and covered; coverage at every level,
in CI at the top from the freeze; mutants at the top and slice levels; the
slice signed off (fa758a4) with port hold margins that keep its ports' flat
hold positive in all four contexts; the late-write path of the page store
reviewed on its own (design review, Late-write path); every level routed,
streamed to GDS and given a full sign-off run, with DRC and LVS clean at every
level; flat timing on every level's extracted parasitics in all four slice
contexts; the budgets before and after the one rebudget in the plan; the scan
shift through every chain on every level's final netlist; the ECO stage's
DRT-1231 stops (e18c826); `make handoff`, tested on the levels of record;
in make signoff at 07264c3, the aligner's router shorts at its page 4 banks
(M5 obstructions over the memories' pin columns, cce6853: 0 violations), its
hold, port skew (19.5 ps) and slew, and the slice's shift hold on ``scan_en``;
the top grid's M6 landings (groups of seven rows, 1e40947), whose DRC passed
on a patched routed top.

Open (the sign-off misses stand in signoff/pending with their figures):
- the aligner's setup: -20.2 ps at SS behind ``rb_page_valid`` in make
  signoff at 07264c3, where repair_timing -hold put two HB4xp67 cells on the
  page inputs. The repair and global-route stages now size that hold delay
  from HB1xp67 to HB4xp67 (4f4c529, 6b6044b; run record Aligner floorplan,
  Sized hold delay at the page inputs): routed, the page inputs' setup at SS
  rose from +2.0 to +23.9 ps at the worst and from +40.9 to +105.2 ps at the
  median, but the ECO round's own hold repair put HB4xp67 back on the
  ``rb_page_valid`` logic and the block ended at -18.6 ps. Sizing in the ECO
  stage is next; no sign-off run with the new stages yet;
- gatesim at every level: the ring-release assertion fired at time 0 in
  gate-level runs; fixed at 8ff012b (the slice netlist's reset run passes),
  not yet rerun in sign-off;
- record: runs/signoff.csv still holds the figures of earlier runs, and
  make signoff runs the levels without --record (two levels side by side
  would write one file), so the record check fails whenever figures move;
- the top: its run on record (fe8bea5) misses setup, hold, slew and IR. On
  the partitions of 07264c3 it misses setup by 141.5 ps at global route at
  the aligner's page inputs; on an aligner with sized hold delay by 115.3 ps
  (TNS -2.31 ns against -7.70), where ``dec_bit_ready`` and
  ``rb_sense_ready`` now lead behind a reset-stage net that the flow routes
  by the west edge (run record Top closure, On the aligner with sized hold
  delay). The top's own paths, the grid (IR 2.00% and 1.95% with the grouped
  stacks, estimates on a patched top) and DRC of the new stacks await a full
  sign-off run;
- ``scan_en`` in the shift mode: the partitions now meet shift hold (every
  timing check of both passed in make signoff at 07264c3); the top needs a
  buffer tree for it, since flat timing missed setup by 339.8 ps into slice 3
  behind the band's repeaters (not rerun);
- flat timing: not run on the levels of make signoff at 07264c3; the run on
  record is setup -129.2 ps, hold -44.2 ps at FF at the aligner's ports;
- mutants at the aligner level (24 of 30): the six survivors are proved
  unreachable from the ports with legal traffic, and the logic behind five of
  them is a review finding for the next RTL change;
- a generation change drops broadcasts already on their way (design review
  R22), now stated in the interface specification, open for a decision on
  the RTL;
- `make signoff` seen to end, release 1.0, and an abstract of ``llrc`` as a
  whole for chip integration.

The project's own checks, run one by one on every level's sign-off netlist
(the slice of d88de73, the aligner of 33ad4f8, the top of 49c47f0) at commit
f05b685: flat_timing FAIL (setup -144.8 ps, hold -48.4 ps, skew 57.1 ps; with
the top of fe8bea5 at 440ee38, -130.1 ps, -44.1 ps and 54.4 ps),
check_slvt PASS, scan_shift PASS (16 chains, 23,374 flops across the levels),
four_state PASS, update_loop PASS (10 cycles against 14). The floorplan check
passes on the three final databases (18 checks, commit 07a78da), with the
band reported apart from the channels (the design plan, Sizes and areas).

The specification's size limits allow 40,000 cells for a slice, 38,000 for
the aligner and 20,000 for the top, twice its estimates. We size to the
estimates, and the limits only bound the size check.

The interface specification gives the ports, registers and cycle behaviour,
the design plan the floorplan, budgets and clocking, the design review the
faults found in the plan and the tests that cover them, and the integration
notes what chip integration needs to place, power, clock and time the block.

## Tools

The flow needs the tools installed on the build machine: Yosys with
read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, the
OpenROAD flow's ASAP7 platform files in `$FLOW_HOME/platforms/asap7`, Python 3
and GNU make. Sign-off is the machine's `signoff` command, configured in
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
placement, `signoff run --early` on every level and the floorplan check. On a
clean clone of commit 1387ad3 with an empty HOME it passed its 12 steps in
1189 s, beside routing and sign-off runs on the machine; the commits after it
change only the README, runs/ and signoff/pending. Build results go to build/, which should be a link to
a scratch folder.
