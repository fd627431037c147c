Douai-LLRC release notes
========================

Towards release 1.1
-------------------

Release 1.1 has not been made. Since 1.0 the RTL carries the fix of design
review R22 and the page store without its unreachable logic, the partition
budgets have had their one rebudget from flat timing of make signoff at
2c79358 (the earlier ``free_count`` change was a correction of the first
set, not that rebudget), and every level's views declare pin limits. The
whole block's views carry ``max_transition`` on every input and
``max_capacitance`` on every output (integration notes, Timing and port
budgets). The slice builds and meets its budgets on this. The aligner has a
shorter clock tree and plain hold delay at its read-buffer inputs (run
record Aligner read-buffer windows at sign-off), and its ECO stage fits each
read-buffer endpoint to its window over three rounds. In make signoff at
8d773f8 it misses only on its page data inputs: setup -6.9 ps at SS on 70
endpoints and hold -2.3 ps at TT on one (run record make signoff at commit
8d773f8). The top of that run meets setup and hold on the partitions' views
(+4.9 ps at SS, +5.4 ps at FF) and misses the views' pin limits at 431
partition pins, all the aligner's page data pins among them, and at 10
outputs over 4 fF, and its ECO router left one M2 spacing violation. Make
signoff at a5594e2, in the same folder, wrote the whole block's views inside
make and signed off again with pending rows keyed to items: the slice
SIGNOFF PASS, the aligner and the top SIGNOFF OPEN. Flat timing of that
run, on extracted parasitics of all three levels, meets setup (+0.1 ps at
SS) and hold (+7.9 ps at FF) and confirms the rebudget but for five groups
that miss by up to 33.7 ps with flat slack to spare (design plan, Budgets
before and after rebudget). Release 1.1 waits on the aligner's misses, the
top's electrical and routing misses, and one make signoff on the new RTL
that runs to its end in one run from a clean checkout.

Release 1.0
-----------

Release 1.0 is the hand-off of ``llrc`` from make signoff at commit 2c79358,
which ran in one run from a clean checkout with an empty build folder and
an empty HOME (run record make signoff at commit 2c79358). The block is not
signed off. It is released from this routed database because each remaining
miss stands in signoff/pending with its best figure and its cause: the
read-buffer inputs in flat timing after six trials, and six aligner mutants
that no legal traffic reaches.

``make handoff`` wrote the release folder after that run (integration notes,
Hand-off files). Every file in it is rebuilt by make from the commit. The
netlists, LEF and Liberty views are byte for byte those of make signoff at
2f7345f, the run before it, since the flow repeats exactly with its thread
counts pinned. The GDS and SPEF files carry the date of their build, so
their checksums change with every build. The commits after 2c79358 that
carry these notes and the run record change no input of a stage.

Status
~~~~~~

=============  =============================================================
level          sign-off
=============  =============================================================
llrc_slice     SIGNOFF PASS, 27 checks passed
llrc_aligner   SIGNOFF OPEN on mutants alone (24 of 30 caught, against 85%)
llrc           SIGNOFF OPEN on levels alone, which waits on the aligner
=============  =============================================================

Every other check of the top's sign-off passes: setup +2.2 ps at SS and
hold +5.6 ps at FF on the partitions' views, IR drop 2.37% on the worst
rail, DRC and LVS clean. The project's own checks pass but flat timing,
which misses setup by 82.3 ps at SS on the read-buffer inputs into the
aligner. Flat hold is met in both modes, and every slice context meets
setup. A chip flow that times the block through its Liberty view will see
these inputs meet their budget, because the view is written through the
partitions' views, whose setup arcs at an input take an ideal slew and no
derate inside the partition (integration notes, Estimates and what was not
checked).

Open for the next release
~~~~~~~~~~~~~~~~~~~~~~~~~

- A minimum input budget for the ``rb_`` ports that counts the top's own
  path, with the ``rb_page`` pins back on the aligner's west edge. (These
  notes took the ``free_count`` change for the one rebudget. It was a
  correction of the first set, and the rebudget came after this release.)
- A decision on the RTL for the design review's R22 (a generation change
  drops broadcasts already on their way) and for the page store logic that
  legal traffic never uses, which keeps the aligner's mutants open.

Files
~~~~~

The checksums below are from the manifest that ``make handoff`` wrote
(build/handoff_release/manifest.txt), where each file also names its make
target and script. The update loop measured on the three netlists of the
folder is 10 cycles, against a limit of 14.

::

  file                                 sha256
  llrc/llrc.gds                        8b50bcebe10b581b3eea0ce181f78df415a0cba7848e52195b5af27e99bff1f9
  llrc/llrc.v                          ee79b9729205ecc01b0fbd44e219399080e630e86b18a4c86f6d92432478cc27
  llrc/llrc.lef                        3e4251e61ded9fb7c7943c8750f02c1328e0a7e3569a8c7d54ff1a41ba5adc27
  llrc/llrc_ss.lib                     e00816053a467ede0bf1eb81644bf346caafe697aa68505f197e7560ef1390d3
  llrc/llrc_tt.lib                     6ffe5f788247d71563d05f3d4a08131c4063b51f6d2a261ed176cebfd48edf2f
  llrc/llrc_ff.lib                     4d25be91193a923a138225ff0b7061238cba35183e64efa1d798601589e3b969
  llrc/llrc_ss.spef                    c87165adf51b24d36c7169866d845d18b521fe48c5da34a3fe9e08de8bba34e5
  llrc/llrc_tt.spef                    c87165adf51b24d36c7169866d845d18b521fe48c5da34a3fe9e08de8bba34e5
  llrc/llrc_ff.spef                    c87165adf51b24d36c7169866d845d18b521fe48c5da34a3fe9e08de8bba34e5
  llrc/llrc_func.sdc                   4133c65b66e1f787246c002aa10c4a8cf6b2b63dc1cde4d84cafb7673864718c
  llrc/llrc_shift.sdc                  1a42ca395641c5bf43a6679f61104465c24bf2fb1e9e231285e318c344e25af0
  llrc_slice/llrc_slice.lef            57960272617e92e916c430eca5d1bd0d3f31dba15a4fcb6ed3bca1e47a7ce383
  llrc_slice/llrc_slice.v              8f2e410852c4a02ce5b08a6b71ebf8e5f502ac3bc160e99d29b3e683d67aef02
  llrc_slice/llrc_slice_ss.lib         ee151bc61130b3aa5b48e40ffdbb4c9b55b418c85f99a9dcaacb7f04ba6059e9
  llrc_slice/llrc_slice_tt.lib         64c1d896c23ee44af2389e8b2c7cbe4ef7be3e0702514499adf3cbed4a18c487
  llrc_slice/llrc_slice_ff.lib         d0113b90c3ac5e17cd4e66b5f56a84ed97abfcb25558ae455a948cd1e1e842eb
  llrc_slice/llrc_slice_ss.spef        af833a23446ed3264d36980441fcf3fbb63ad8ad511fbb22a74c44c59b5ca5bd
  llrc_slice/llrc_slice_tt.spef        4023ee23a0eac2d3ac5cddde229cb53e296fb8e32aab5db4c61e4c7b63cbf598
  llrc_slice/llrc_slice_ff.spef        4bb57df76f22f4ef98b9a5c4b56b9e082963b2980d95be5e0431aa255028fa99
  llrc_slice/llrc_slice_func.sdc       359099101ed581ffb186f12e163a627bcb5e4cbe6d7575bff23ce79b5c85d197
  llrc_slice/llrc_slice_shift.sdc      4fdbd7310d3d8d41478896a4696bd85b0aa634c4d132132feda52977f58d35e6
  llrc_aligner/llrc_aligner.lef        24054e6e93f523f230951ec6aceffbbaa49486e525e600e550b7b584bd6781b2
  llrc_aligner/llrc_aligner.v          27f64d1bb18729a169312cf29f9d9b2ec80bea80d9eed0dabbcfa93675468eb8
  llrc_aligner/llrc_aligner_ss.lib     ae60eb67916250f8b52fbc97a435cb3b4c7b6608f86ad71fda2912599b56b3df
  llrc_aligner/llrc_aligner_tt.lib     8370a64f5bcff135ee26104a3a229b7335ec37890cb334bd27c8314dd815e607
  llrc_aligner/llrc_aligner_ff.lib     d1afb75c9fa6beb38b73ea2df63406badaf6981b9d9e877420284c9ec4d861ee
  llrc_aligner/llrc_aligner_ss.spef    ecec8b2bbc2bbd172b500985023e26bc089b5a0680c73534943fc6e6a1cfc1ca
  llrc_aligner/llrc_aligner_tt.spef    7ee75135961deeeb023e8735954d1511467928f818b0768bb092c3a89d440f31
  llrc_aligner/llrc_aligner_ff.spef    091531a06e42da19d0f537458eeca069395fc7001a06f4687b4c10b7ed30821f
  llrc_aligner/llrc_aligner_func.sdc   b2585f8b96538028453c727578ce53c4c16191c222affc2c1645b07d982ea85a
  llrc_aligner/llrc_aligner_shift.sdc  062b966f6bfbad9b26b2df6a21e28fc22c015a44f5dc24d35dccb4ee17c63d1e
  llrc_slice/llrc_slice_budgets.rst    572a313553b2aa030e6ef44bc9632da9907fbe9679991f15902e4528fe697ad5
  update_loop.txt                      44ee0fc608bd95111a43d0dbe5b9e91438dc6a6ba1cd67b39fced55b76096db0
