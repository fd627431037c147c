# Douai-LLRC

Douai-LLRC is the pattern-conditioned LLR compensator of an SSD controller's
soft-decode path. For every cell of a soft-read TLC codeword it looks up a
6-bit LLR in a table indexed by the cell's read region and the states of the
same column on the two neighbor wordlines, and it trains that table from the
decoder's corrected bits. It takes 64 cells a cycle, one 16,384-cell codeword
every 256 cycles at 1.125 GHz, in ASAP7. The design has an aligner partition,
four instances of one slice partition and a top, on an L-shaped outline.

![llrc, routed](runs/llrc.png)

The routed top of make signoff at 2c79358 (run record make signoff at commit
2c79358), drawn from its GDS and DEF by
flow/top_picture.py: the four slices along the south edge with their two
index macros each, the aligner in the north-west arm with its twelve page
banks, the top's own cells (orange) in the band and the hub, and the pins on
the west edge and on the notch's two inner edges, where the decoder sits.

## Targets and results

The design is not signed off. Figures marked as estimates rest on the
memories' typical-only timing view, on their fixed power figures, or on the
partitions' Liberty abstracts.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 256 cycles a codeword | 256 | bench workload, 559e208; every level's sign-off bench, make signoff at 2c79358 |
| update-loop latency | 14 cycles | 10 | bench workload; gate level on every level's sign-off netlist (own update_loop), make signoff at 2c79358 |
| decoder latency allowance | given by the specification | 238 cycles | bench decoder_latency, 559e208 |
| routed setup at SS / hold at FF, llrc_slice | 0 ps or better | +16.2 ps / +9.3 ps (estimate where a path meets a memory), shift mode included | slice sign-off, make signoff at 2c79358 |
| routed setup at SS / hold at FF, llrc_aligner | 0 ps or better | +13.8 ps / +9.4 ps, shift mode included | aligner sign-off, make signoff at 2c79358 |
| routed setup at SS / hold at FF, llrc | 0 ps or better | +2.2 ps (``rb_page_data[31]`` into the aligner) / +5.6 ps, output setup met, shift mode +2,226 ps (on the partitions' views) | top sign-off, make signoff at 2c79358 |
| flat setup at SS / hold at FF, one slice constraint set in four contexts | 0 ps or better | setup -82.3 ps at SS on the read-buffer inputs into the aligner, met in every slice context; hold met (+2.7 ps at FF, +12.6 ps at SS); shift setup +1,577.3 ps; 57 budget misses | own flat_timing, make signoff at 2c79358 |
| read-buffer and decoder port budgets | 445 ps and 310 ps, in and out | set in the top's constraints; every read-buffer and decoder port met on the aligner's view (flat timing: the read-buffer inputs into the aligner miss, above) | top sign-off, make signoff at 2c79358 |
| skew between levels at SS | 30 ps (aim) | 18.6 ps in both modes (32.1 ps at d0e640a, before the level balance) | own flat_timing, as above |
| port skew | 44.4 ps | slice 14.5 ps, aligner 19.7 ps, top 30.5 ps | sign-off runs of make signoff at 2c79358 |
| slew | 320 ps | met at every level | sign-off runs above |
| clock slew | 60 ps | slice 32.3 ps, aligner 21.7 ps, top 22.4 ps | sign-off runs of make signoff at 2c79358 |
| static IR drop, 3% a rail | 0.5% a partition, 2.5% the top | slice 0.231%, aligner 0.241%, top 2.37% on the worst rail (estimates) | sign-off runs above |
| power at SS, workload | not limited | slice 20.11 mW each, aligner 76.04 mW, top 167.77 mW with the partitions (estimates) | sign-off runs above; aligner breakdown in the run record Aligner power against the slice |
| DRC and LVS | clean | clean at every level | sign-off runs above |
| routing layers | M1 to M5 in a partition, M1 to M7 the top | met at every level | sign-off runs above |
| SLVT share | at most 25% | slice 4.2%, aligner 10.3%, top 8.2% (final) | own check_slvt, as above |
| starting utilization | 54% | slice 54.0%, aligner 54.0% | floorplan, 2b72b44 |
| channels between partitions | at most 12 um | 8.15 um at the widest of the three between partitions; the band, the top's own region, 17.28 um | floorplan check, make signoff at 2c79358 |
| die area | slice 11,700, aligner 22,800, top 103,700 um2 | 11,694, 22,787, 103,693 um2 | sign-off runs above |
| mutants caught, top / slice / aligner | 26 of 30 and 14 of 20 | top and slice passed; aligner 29 of 30 and 16 of 20 after the page store change (24 of 30 at 2c79358) | top and slice: sign-off runs above; aligner: signoff --only bench,coverage,mutants at 1b611af (run record Aligner mutants) |
| coverage, lines and branches | 90% | 100% and 100% at every level | sign-off runs above |
| cells (synthesis) | about 20,000 a slice, 19,000 aligner, 10,000 top | 20,087, 22,056, 7,736 | sign-off runs above |

The sign-off runs on record, all from make signoff at 2c79358 (run record
make signoff at commit 2c79358):

| level | sign-off |
|---|---|
| llrc_slice | SIGNOFF PASS, 27 checks passed |
| llrc_aligner | SIGNOFF OPEN: mutants alone (24 of 30, pending row); 26 checks passed |
| llrc | SIGNOFF OPEN: levels alone, on the aligner's OPEN; 27 checks passed (setup +2.2 ps at SS, hold +5.6 ps at FF) |

The RTL is frozen at commit 559e208 (run record RTL freeze). Changed since:
the ring release (210ed89); the simulation-only guards of its assertion
(8ff012b, 490cfb4); the page store without the logic that no input sequence
reaches, with its premises as assertions (1b611af; design review, Page store
logic that legal traffic never uses); and one register of "every reset stage high" for each
gated output (d370e45, design plan, Reset), which the top places by the
output's pin; each register equals the AND of the three stages in every
cycle (bench assertion ``port_gates_equal``, seen to fail with a stage left
out).

`make signoff` ran in one run, with nothing restarted or rebuilt by hand,
from a clean checkout of 2c79358 with an empty build folder and an empty
HOME, in 3 h 53 min. It repeated the runs before it exactly: every
partition view and the top's final database and netlist are byte for byte
those of make signoff at 2f7345f, and the three sign-off reports agree item
for item. Release 1.0 is the hand-off of this run (release notes).

Closed: the RTL at full size with TABLE_ENTRIES = 64; the bench with its
twelve runs, from the interface specification and the reference model;
coverage at every level; mutants at the top and slice levels; one `make
signoff` from a clean checkout at one commit, which repeats the build
before it byte for byte; the slice signed off in it; the aligner's setup,
hold, port skew, slew and gatesim (SIGNOFF OPEN on mutants alone); every
check of the top's sign-off but levels (setup +2.2 ps at SS, hold +5.6 ps
at FF), the shift mode, the clock slew, the IR drop, DRC, LVS, gatesim and
mutants; flat hold in both modes; the skew between levels in flat timing
(18.6 ps at SS, balanced in the top's ECO stage on the extracted clock);
the func mode's ``scan_in`` setup exception with its proof (own check
scan_inputs); an abstract of ``llrc`` as a whole (LEF and Liberty at SS, TT
and FF) in the hand-off; runs/signoff.csv, written by the sign-off runs
with ``--record``; release 1.0, the hand-off of make signoff at 2c79358
(release notes).

Open (the sign-off misses stand in signoff/pending with their figures):
- the top's levels check, open while the aligner of make signoff at 2c79358
  is OPEN on its mutants;
- a build and sign-off of the aligner on the page store change (1b611af).
  Its bench, coverage and mutants pass there (29 of 30 mutants, 16 of 20 in
  control logic), and so does gatesim on its synthesis netlist, but no
  layout of the new RTL exists yet, so the runs above are still on the RTL
  before it;
- flat timing: setup -82.3 ps at SS on the read-buffer inputs into the
  aligner, which the top's sign-off on the aligner's view meets (+2.2 ps).
  The farthest ``rb_page`` input crosses 270 um from its port buffer to the
  aligner's north-edge pin with no row on the way for a repeater, so the wire
  takes 115 ps and leaves a 345 ps slew at the pin. But the ``rb_sense``
  inputs, whose pins are a few microns from their ports, miss too (-33.5 ps,
  all 192 data bits): 34.1 ps of derate on the shared clock trunk, which
  OpenSTA does not credit against a port's reference clock, and 247 ps at SS
  of hold cells (top and aligner), which these paths need at FF (+24.7 ps of
  flat hold there) and which take three times their FF delay at SS. Six trials at
  the top did not close it (run record Top closure; the sixth, a wide rule on
  the long crossings, stopped in detailed routing). Moving the ``rb_page``
  pins back to the aligner's west edge would not close it alone. The
  rebudget made from this run (design plan, Port budgets; run record The
  rebudget) gives the ``rb_page`` inputs their measured top path (683 ps) and
  the ``rb_`` inputs minimum budgets of -11 and -24 ps, so the miss will show
  in the aligner's own sign-off once the partitions are rebuilt with it. The
  run's 57 budget misses (most of them structural: the partitions' shift
  budget on ``scan_en`` equalled the top's own) are the figures that the
  rebudget was made from, and they stand until that rebuild;
- the fix of design review R22 (every event that counts reaches all four
  tables after a generation change) is in the RTL from commit e780ea0 and
  passes the bench at every level (run record Generation change and
  broadcasts), but no partition or the top has been built with it;
- SIGNOFF PASS at the aligner and the top, which waits on the aligner's new
  build and the flat timing miss above. Release 1.0 went ahead without it, as the specification allows
  while each miss stands in signoff/pending with its best figure and cause.

The project's own checks and the floorplan check of make signoff at 2c79358:
flat_timing FAIL (figures above), check_slvt PASS, scan_shift PASS (22
chains, 31,465 flops across the three levels), scan_inputs PASS (16 scan
inputs, each ending on one SI pin held by SE 0 in the func mode),
four_state PASS (5 runs), update_loop PASS (10 cycles against 14);
check_floorplan 18 checks, 0 misses.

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
placement, `signoff run --early` on every level, the floorplan check and the
page store proof (scripts/page_store_proof.sh, which needs sby and yices).
On a clean clone of commit 2c79358 with an empty HOME it passed its 12 steps
in 1053 s (wall time of .ci/run, beside make signoff). The proof step came
later, and passed alone in 26 s (`make ci-page_store_proof`); the whole of
`make ci` has not been run with it. Build results go to
build/, which should be a link to a scratch folder.
