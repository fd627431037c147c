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
| routed setup at SS / hold at FF, llrc_slice | 0 ps or better | +11.9 ps / +4.0 ps (estimate where a path meets a memory); with the shift mode now timing ``scan_en``, its shift hold misses by 17.4 ps at SS and 9.8 ps at FF | slice sign-off, fa758a4; signoff slack with the shift constraints of 07c9ad0 |
| routed setup at SS / hold at FF, llrc_aligner | 0 ps or better | -105.0 ps / -51.5 ps on record; the new floorplan routed to -9.1 ps / -1.6 ps on the flow's own extraction, with 2 router shorts and no sign-off run | aligner sign-off, 33ad4f8; route of e4a68dc (run record Aligner floorplan: page pins on the north edge) |
| routed setup at SS / hold at FF, llrc | 0 ps or better | -139.8 ps / -37.8 ps on record, both at the aligner's ports, the top's own paths -43.0 ps / met (estimate, on the partitions' abstracts); the top of 6056b01 after one ECO round: -93.4 ps / -29.3 ps in sign-off's slack check, every miss at the aligner's ports, the top's own paths met; no full sign-off run | top sign-off, fe8bea5; route of 6056b01 (run record Top closure) |
| flat setup at SS / hold at FF, one slice constraint set in four contexts | 0 ps or better | -130.1 ps / -44.1 ps (hold -13.2 ps at SS), on every level's extracted parasitics with the top of fe8bea5 | own flat_timing, 440ee38 |
| read-buffer and decoder port budgets | 445 ps and 310 ps, in and out | set in the top's constraints; worst port path -139.8 ps at ``rb_page_ready``, from the aligner | top sign-off, fe8bea5 |
| skew between levels at SS | 30 ps (aim) | 54.4 ps, the aligner late; 15.1 ps with the routed top of 6056b01 (before its ECO round) | own flat_timing, 440ee38; the same script on the routed top's extraction, 6056b01 (run record Top closure) |
| port skew, llrc_aligner | 44.4 ps | 76.8 ps; 16.9 ps at global route of the new floorplan | aligner sign-off, 33ad4f8; global route of e4a68dc |
| slew | 320 ps | slice met; aligner 45 pins over (52 on the new floorplan's route); top 158 pins over (none after the ECO round of 6056b01) | sign-off runs above; flow reports of the routes named |
| static IR drop, 3% a rail | 0.5% a partition, 2.5% the top | slice 0.227%, aligner 0.339%; top VDD 3.99%, VSS 5.03% on record; 1.91% and 1.85% on the routed top of 6056b01 (estimates) | sign-off runs above; signoff grid, power and ir on the top of 6056b01 after its ECO round |
| power at SS, workload | not limited | slice 20.10 mW each, aligner 77.70 mW, block 168.1 mW (estimates) | sign-off runs above; aligner breakdown in the run record Aligner power against the slice |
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
| llrc_slice | SIGNOFF PASS, 28 checks | fa758a4 | Slice port hold margins |
| llrc_aligner | SIGNOFF FAIL: slack, port skew, slew (22 checks passed) | 33ad4f8, finish 6a49565 | Aligner route: channel taps and the port registers |
| llrc | SIGNOFF FAIL: slack, slew, IR drop and the aligner's verdict are open; routing failed on a pending row left from the run before, record on figures not yet written (24 checks passed, DRC and LVS among them) | fe8bea5, on the two partitions above | Top back end on the partitions' final views, Grid rework |

The RTL is frozen at commit 559e208 (run record RTL freeze). Every level is
routed, streamed to GDS and has had a full sign-off run, whose misses stand in
signoff/pending with their figures.

`make signoff` ran from a clean checkout of commit 49c47f0 and stopped in the
aligner's ECO stage on a SPEF syntax error (fixed at 07a78da). It was started
again from a clean checkout of commit 1ce9345 with an empty build folder, with
ROUTE_THREADS = 4, beside other runs on the machine. The kernel killed the
aligner's detailed route for memory after 19 minutes, so the run was
restarted in the same build folder, where the content stamps kept every
finished stage. The slice was built to GDS and views and got SIGNOFF PASS
(28 checks; setup +16.8 ps at SS, hold +1.4 ps at FF), from the flow of that
commit, before the port hold margins and the scan_en timing. The aligner's ECO stage, as
it stood at 1ce9345, stopped once on DRT-1231 and then left 402 router
violations (the fault fixed at e18c826), so the aligner's sign-off failed
on missing files and the top was not built. `make signoff` has therefore not
yet run end to end (run record table, runs/runs.csv).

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
DRT-1231 stops (e18c826); `make handoff`, tested on the levels of record.

Open (the sign-off misses stand in signoff/pending with their figures):
- the aligner's timing. The sign-off run on record (33ad4f8) misses 105 ps of
  setup and 52 ps of hold at the read-buffer input registers, with 77 ps of
  port skew and 45 slew pins. The new floorplan (run record Aligner floorplan:
  page pins on the north edge) puts the page pins on the north edge over the
  bank channels and routed to -9.1 ps of setup and -1.6 ps of hold on the
  flow's own extraction, with 16.9 ps of port skew at global route. Its router
  left 2 shorts at the page 4 banks' edge, its ECO round stopped on them, and
  it has no finished database or sign-off run yet. Its pins change the top;
- the top: its run on record (fe8bea5) misses setup, hold, slew and IR. The
  top of 6056b01 (run record Top closure) has the new grid (IR 1.91% and
  1.85% in sign-off's ir check on its routed database), a built
  ``dec_llr_ready`` enable tree, buffered scan links, a trunk balanced to the
  partitions' measured insertion and an ECO stage; it routed with no
  violation and, after one clean ECO round, has -93.4 ps of setup at SS,
  -29.3 ps of hold at FF and no slew miss in sign-off's timing and
  electrical checks, every miss at the old aligner view's ports. Its GDS
  passes LVS and routing but fails DRC on the M6 landings of the 24-row
  stacks (383 markers of M6 width and bends), so the stacks must be rebuilt
  from narrow pieces; no full sign-off run yet;
- ``scan_en`` is now timed in the shift mode (design review R23). The
  partitions' repair takes its hold from 07c9ad0, not yet built: the slice of
  record misses shift hold by 17.4 ps at SS. The top needs a buffer tree for
  it, since flat timing misses setup by 339.8 ps into slice 3 behind the
  band's repeaters;
- flat timing: the aligner's ports (setup -129.2 ps, hold -44.2 ps at FF with
  the new slice) until the aligner and top are rebuilt;
- mutants at the aligner level (24 of 30): the six survivors are proved
  unreachable from the ports with legal traffic, and the logic behind five of
  them is a review finding for the next RTL change;
- a generation change drops broadcasts already on their way (design review
  R22), now stated in the interface specification, open for a decision on
  the RTL;
- `make signoff` end to end (below), release 1.0, and an abstract of ``llrc``
  as a whole for chip integration.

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
clean clone of commit c75b3ef with an empty HOME it passed its 12 steps in
1364 s, on a machine busy with routing and sign-off runs (755 s at 6509633 on
a quiet one). Build results go to build/, which should be a link to
a scratch folder.
