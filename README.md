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
| routed setup at SS / hold at FF, llrc_slice | 0 ps or better | +19.2 ps / +5.3 ps (estimate where a path meets a memory) | slice sign-off, d88de73 |
| routed setup at SS / hold at FF, llrc_aligner | 0 ps or better | -105.0 ps / -51.5 ps | aligner sign-off, 33ad4f8 |
| routed setup at SS / hold at FF, llrc | 0 ps or better | -139.8 ps / -37.8 ps, both at the aligner's ports; the top's own paths -43.0 ps / met (estimate, on the partitions' abstracts) | top sign-off, fe8bea5 |
| flat setup at SS / hold at FF, one slice constraint set in four contexts | 0 ps or better | -130.1 ps / -44.1 ps (hold -13.2 ps at SS), on every level's extracted parasitics with the top of fe8bea5 | own flat_timing, 440ee38 |
| read-buffer and decoder port budgets | 445 ps and 310 ps, in and out | set in the top's constraints; worst port path -139.8 ps at ``rb_page_ready``, from the aligner | top sign-off, fe8bea5 |
| skew between levels at SS | 30 ps (aim) | 54.4 ps, the aligner late | own flat_timing, 440ee38 |
| port skew, llrc_aligner | 44.4 ps | 76.8 ps | aligner sign-off, 33ad4f8 |
| slew | 320 ps | slice met; aligner 45 pins over; top 158 pins over | sign-off runs above |
| static IR drop, 3% a rail | 0.5% a partition, 2.5% the top | slice 0.227%, aligner 0.339%; top VDD 3.99%, VSS 5.03%, inside the aligner (estimates) | sign-off runs above |
| power at SS, workload | not limited | slice 20.04 mW each, aligner 77.70 mW, block 168.1 mW (estimates) | sign-off runs above |
| DRC and LVS | clean | clean at every level | sign-off runs above |
| routing layers | M1 to M5 in a partition, M1 to M7 the top | met at every level | sign-off runs above |
| SLVT share | at most 25% | slice 4.3%, aligner 9.6%, top 3.6% (final) | own check_slvt, f05b685 |
| starting utilization | 54% | slice 54.0%, aligner 54.0% | floorplan, 2b72b44 |
| channels between partitions | at most 12 um | 8.1 um (slices), 6.0 um (aligner to hub); the band, the top's own region, 17.3 um | floorplan check, 49c47f0 |
| die area | slice 11,700, aligner 22,800, top 103,700 um2 | 11,694, 22,787, 103,693 um2 | sign-off runs above |
| mutants caught, top / slice / aligner | 26 of 30 and 14 of 20 | 29 / 29 / 24 of 30 | signoff mutants, 559e208 |
| coverage, lines and branches | 90% | 100% and 100% at every level | signoff coverage, 559e208 |
| cells (synthesis) | about 20,000 a slice, 19,000 aligner, 10,000 top | 20,087, 22,056, 7,891 | synthesis, 2b72b44 |

The sign-off runs above are the full runs on record:

| level | sign-off, full run on record | flow commit | run record |
|---|---|---|---|
| llrc_slice | SIGNOFF PASS, 28 checks | d88de73 | llrc_slice: first route and full sign-off, Second route and sign-off |
| llrc_aligner | SIGNOFF FAIL: slack, port skew, slew (22 checks passed) | 33ad4f8, finish 6a49565 | Aligner route: channel taps and the port registers |
| llrc | SIGNOFF FAIL: slack, slew, IR drop and the aligner's verdict are open; routing failed on a pending row left from the run before, record on figures not yet written (24 checks passed, DRC and LVS among them) | fe8bea5, on the two partitions above | Top back end on the partitions' final views, Grid rework |

The RTL is frozen at commit 559e208 (run record RTL freeze). Every level is
routed, streamed to GDS and has had a full sign-off run, whose misses stand in
signoff/pending with their figures.

`make signoff` ran once from a clean checkout of commit 49c47f0. The slice,
rebuilt with the new ``free_count`` budget, got SIGNOFF PASS (27 checks;
setup +16.8 ps at SS, hold +1.4 ps at FF). The aligner stopped in its ECO
stage, whose extraction wrote tree-buffer names that the SPEF reader refused
(STA-1670), so the top was not built, and the sign-off runs of both, the own
checks and the floorplan check failed on the missing files. The fault is
fixed in the flow at 07a78da; `make signoff` has not yet run end to end.

Closed: the RTL at full size with TABLE_ENTRIES = 64, frozen; the bench with
its twelve runs, from the interface specification and the reference model;
coverage at every level, in CI at the top from the freeze; mutants at the top
and slice levels; the slice signed off; every level routed, streamed to GDS
and given a full sign-off run, with DRC and LVS clean at every level; flat
timing on every level's extracted parasitics in all four slice contexts; the
budgets before and after the one rebudget in the plan, and the new
``free_count`` budget in the slice's constraints; the scan shift through
every chain on every level's final netlist; `make handoff`, tested on the
levels of record.

Open (the sign-off misses stand in signoff/pending with their figures):
- the aligner's timing. Its read-buffer input registers miss 105 ps of setup
  and 52 ps of hold, its port skew is 77 ps and 45 pins miss the slew limit,
  and its views carry those misses to the top and to flat timing. The clock
  rework of commit e69ef77 (run record Aligner clock: nets above the taps)
  took the global
  route stage from -167.4 ps to -104.0 ps of setup and from -52.5 to -0.6 ps
  of hold, with 36 ps of spread at SS against 147; its routed build and
  sign-off are not yet on record. The memory clock selection compared its
  reach in the wrong unit, so every memory took the nearest clock net; the
  flow is fixed at 9e5a8a5, but no routed aligner has it yet;
- the top's IR drop: 3.99% on VDD and 5.03% on VSS, inside the aligner,
  against 2.5%. The grid rework (07a78da, fe8bea5) took VSS from 34.6%, when
  the band's edge rails had no straps, and VDD from 5.05%; the drop left lies
  between the mesh and the partitions' M5 straps;
- the top's own misses: ``dec_llr_ready`` into the ``dec_llr`` output
  register (-43.0 ps) and 158 slew pins. The top flow has no ECO stage yet;
- flat timing: the skew between levels is 54 ps against the aim of 30, the
  slices' ``llr_data`` miss hold by up to 13.2 ps at SS, and the top's scan
  chain link into slice 3 misses in the functional mode;
- mutants at the aligner level (24 of 30): five survivors in the page store's
  late-write path act only under conditions that legal traffic did not
  produce, and the page store is open for a design review;
- `make signoff` end to end: the one run stopped in the aligner's ECO stage
  (above);
- for chip integration (integration notes, Estimates and what was not
  checked): the timing of ``scan_en``, which both modes hold by case
  analysis, and an abstract of ``llrc`` as a whole, which the hand-off does
  not have.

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
clean clone of commit 6509633 with an empty HOME it passed its 12 steps in
755 s. Build results go to build/, which should be a link to
a scratch folder.
