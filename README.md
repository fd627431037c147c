# Douai-LLRC

Douai-LLRC is the pattern-conditioned LLR compensator of an SSD controller's
soft-decode path. For every cell of a soft-read TLC codeword it looks up a
6-bit LLR in a table indexed by the cell's read region and the states of the
same column on the two neighbor wordlines, and it trains that table from the
decoder's corrected bits. It takes 64 cells a cycle, one 16,384-cell codeword
every 256 cycles at 1.125 GHz, in ASAP7. The design has an aligner partition,
four instances of one slice partition and a top, on an L-shaped outline.

![llrc, routed](runs/llrc.png)

The routed top of make signoff at 875ec09 (run record make signoff at commit
875ec09), drawn from its GDS and DEF by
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
| throughput | 256 cycles a codeword | 256 | bench workload, 559e208; every level's sign-off bench, make signoff at 875ec09 |
| update-loop latency | 14 cycles | 10 | bench workload; gate level on every level's sign-off netlist (own update_loop), make signoff at 875ec09 |
| decoder latency allowance | given by the specification | 238 cycles | bench decoder_latency, 559e208 |
| routed setup at SS / hold at FF, llrc_slice | 0 ps or better | +16.2 ps / +9.3 ps (estimate where a path meets a memory), shift mode included | slice sign-off, make signoff at 875ec09 |
| routed setup at SS / hold at FF, llrc_aligner | 0 ps or better | +13.8 ps / +9.4 ps, shift mode included | aligner sign-off, make signoff at 875ec09 |
| routed setup at SS / hold at FF, llrc | 0 ps or better | -27.2 ps (functional-mode scan links into slice 3) / -10.7 ps (a hop of the top's scan chain); output setup -10.6 ps at ``scan_out[3]``; every ``rb_page`` input, ``dec_llr_ready`` and the shift mode (+2,226 ps) meet | top sign-off, make signoff at 875ec09 |
| flat setup at SS / hold at FF, one slice constraint set in four contexts | 0 ps or better | func: setup -70.1 ps at SS (``rb_page_data[258]`` into the aligner), -62.2 ps through slice 3's ``scan_in[0]``; hold -1.9 ps at SS (the aligner's ``ix_data`` into the band), -10.7 ps at FF (the top's scan hop); shift: setup met (+1,566.6 ps at the least); 62 budget misses | own flat_timing, make signoff at 875ec09 |
| read-buffer and decoder port budgets | 445 ps and 310 ps, in and out | set in the top's constraints; every read-buffer and decoder port met | top sign-off, make signoff at 875ec09 |
| skew between levels at SS | 30 ps (aim) | 22.1 ps in both modes (54.4 ps on the levels before the rework) | own flat_timing, as above |
| port skew, llrc_aligner | 44.4 ps | 19.7 ps | aligner sign-off, make signoff at 875ec09 |
| slew | 320 ps | met at every level | sign-off runs above |
| clock slew | 60 ps | met at every level (top 23.0 ps) | sign-off runs of make signoff at 875ec09 |
| static IR drop, 3% a rail | 0.5% a partition, 2.5% the top | slice 0.231%, aligner 0.241%, top 2.31% on the worst rail (estimates) | sign-off runs above |
| power at SS, workload | not limited | slice 20.11 mW each, aligner 76.04 mW, top 167.69 mW with the partitions (estimates) | sign-off runs above; aligner breakdown in the run record Aligner power against the slice |
| DRC and LVS | clean | clean at every level | sign-off runs above |
| routing layers | M1 to M5 in a partition, M1 to M7 the top | met at every level | sign-off runs above |
| SLVT share | at most 25% | slice 4.2%, aligner 10.3%, top 8.5% (final) | own check_slvt, as above |
| starting utilization | 54% | slice 54.0%, aligner 54.0% | floorplan, 2b72b44 |
| channels between partitions | at most 12 um | 8.15 um at the widest of the three between partitions; the band, the top's own region, 17.28 um | floorplan check, make signoff at 875ec09 |
| die area | slice 11,700, aligner 22,800, top 103,700 um2 | 11,694, 22,787, 103,693 um2 | sign-off runs above |
| mutants caught, top / slice / aligner | 26 of 30 and 14 of 20 | top and slice passed; aligner 24 of 30, the six survivors proved unreachable with legal traffic (scripts/page_store_proof.sh) | sign-off runs above |
| coverage, lines and branches | 90% | 100% and 100% at every level | sign-off runs above |
| cells (synthesis) | about 20,000 a slice, 19,000 aligner, 10,000 top | 20,087, 22,056, 7,761 | sign-off runs above |

The sign-off runs on record, all from make signoff at 875ec09 (run record
make signoff at commit 875ec09):

| level | sign-off |
|---|---|
| llrc_slice | SIGNOFF PASS, 27 checks passed |
| llrc_aligner | SIGNOFF OPEN: mutants alone (24 of 30, pending row); 26 checks passed |
| llrc | SIGNOFF FAIL: slack (three misses on scan paths, pending rows), clocks (only the stale pending row of the clock slew, which now passes and is removed at the commit after the run), levels open on the aligner's OPEN; 25 checks passed, DRC, LVS, IR, gatesim and mutants among them |

The RTL is frozen at commit 559e208 (run record RTL freeze). Changed since:
the ring release (210ed89); the simulation-only guards of its assertion
(8ff012b, 490cfb4); and one register of "every reset stage high" for each
gated output (d370e45, design plan, Reset), which the top places by the
output's pin; each register equals the AND of the three stages in every
cycle (bench assertion ``port_gates_equal``, seen to fail with a stage left
out).

`make signoff` ran from a clean checkout with an empty build folder and an
empty HOME. It was started at 20e9db4 and restarted once in the same folder
at 875ec09, while both partitions were in their ECO stages; every stage ran
at 875ec09's content, and everything after the restart ran as one `make
signoff`. The top's detailed route took 2,847 s.

Closed: the RTL at full size with TABLE_ENTRIES = 64; the bench with its
twelve runs, from the interface specification and the reference model;
coverage at every level; mutants at the top and slice levels; the slice
signed off in make signoff; the aligner's setup, hold, port skew, slew and
gatesim (SIGNOFF OPEN on mutants alone); at the top, the ``rb_page``
crossing (the aligner's ECO stage trims surplus hold delay at the far page
inputs), the shift mode (a ``scan_en`` tree in place of repair's chain), the
clock slew at the port gate registers (taps of their own), the output setup
behind the reset stages, the IR drop, DRC, LVS, gatesim and mutants;
runs/signoff.csv, written by make signoff one level at a time.

Open (the sign-off misses stand in signoff/pending with their figures):
- the top's functional-mode scan paths: setup -27.2 ps on the links into
  slices 2 and 3 (445 ps of input delay and 300 um of link), output setup
  -10.6 ps at ``scan_out[3]``; these paths carry data only in the shift mode,
  where they meet with over 2 ns to spare, and neither faster links nor a
  proved functional-mode exception is in yet;
- the top's hold: -10.7 ps at FF on one hop of its own scan chain, left by
  its single ECO round (eco_rounds 1);
- the top's levels check, open while the aligner is OPEN on its mutants;
- flat timing: setup -70.1 ps at SS at the crossing into the aligner (which
  the top's sign-off on the aligner's view meets), -62.2 ps through slice 3's
  ``scan_in[0]``, hold -1.9 ps at SS and -10.7 ps at FF, and 62 budget misses,
  most of them structural (the partitions' shift budget on ``scan_en`` equals
  the top's own); skew between levels 22.1 ps, within its aim;
- mutants at the aligner level (24 of 30): the six survivors are proved
  unreachable from the ports with legal traffic, and the logic behind five of
  them is a review finding for the next RTL change;
- a generation change drops broadcasts already on their way (design review
  R22), now stated in the interface specification, open for a decision on
  the RTL;
- SIGNOFF PASS at every level from one `make signoff`, release 1.0, and an
  abstract of ``llrc`` as a whole for chip integration.

The project's own checks and the floorplan check of make signoff at 875ec09:
flat_timing FAIL (figures above), check_slvt PASS, scan_shift PASS (22
chains, 31,465 flops across the three levels), four_state PASS (5 runs),
update_loop PASS (10 cycles against 14); check_floorplan 18 checks, 0
misses.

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
clean clone of commit 875ec09 with an empty HOME it passed its 12 steps in
1271 s, beside make signoff on the machine; the commits after it change
only the README, runs/ and signoff/pending. Build results go to build/, which should be a link to
a scratch folder.
