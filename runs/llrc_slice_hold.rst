Slice port hold margins
=======================

Flat timing with the top of commit fe8bea5 found the slices' ``llr_data``
outputs short of hold in the far contexts, 13.2 ps at SS and 5.2 ps at FF,
while the slice alone had 82.2 and 40.4 ps. The top's clock reaches a slice
pin and the capturing top register along two long branches that share only
their first 160 ps, and flat timing derates both, which the slice's own
timing never sees. The plan (Port budgets, Port hold margins) derives a hold
margin for each port group from those flat figures. The repair stage now
gives these ports that margin as extra minimum delay (flow commit fa758a4).

Derivation runs
---------------

The per-port figures came from scratch sta sessions outside the repository.
They sourced ``scripts/flat_timing.tcl`` unchanged, then listed the flat hold
slack through every slice port in every context, in both modes at SS and FF.
A second scratch openroad session timed the slice alone on its sign-off
netlist and SPEF with ``constraints/llrc_slice_*.sdc`` and listed each port's
slack. On the flat inputs of the record Flat timing across the levels (with
the top of the grid rework) the first session gave the same summary figures
(setup -130.1 ps, hold -13.2 ps at SS and -44.1 ps at FF). The slice alone
gave the sign-off report's figures to the 0.01 ps (``llr_data[8]`` 86.15 ps
at SS).

A first build used the SS losses (106 ps on the LLR beats, 102 and 103 ps on
the event and broadcast outputs, 11 ps on the bit and event inputs). Each
margin acts at both corners, so FF had to reach 116 ps. Repair added 2,005
hold buffers, and global routing ended at -19.5 ps of setup at SS::

  llr_data[12] (output)                 646.60  659.60  -13.00 (VIOLATED)
  ...
  77.56  348.86 ^ llr_data[12]_reg/QN (SDFHx1_ASAP7_75t_L)
  42.14  391.00 ^ hold9606/Y (BUFx2_ASAP7_75t_R)
  28.78  419.78 ^ hold8270/Y (BUFx2_ASAP7_75t_R)

Seven BUFx2 hold buffers sat on that path. The FF figures were taken
instead, and ``ev_in_valid`` was left out (it needs none, and it has the
least setup slack of the inputs).

Build
-----

``make llrc_slice`` ran with flow commit fa758a4. The settings file is an
input of every stage, so the build reran from the floorplan. The clock tree
report matched the run before to the tenth of a picosecond. Detailed routing
used 4 threads through the route slot (68 minutes, no violation). The ECO
stage found nothing to repair.

======================  ==============  ============  ==============  ============  ============
stage                   setup SS        hold SS       setup FF        hold FF       hold buffers
======================  ==============  ============  ==============  ============  ============
after repair            +2.0 ps         +19.4 ps      +133.1 ps       +7.6 ps       1,397
after global route      +1.1 ps         +15.8 ps      +129.6 ps       +7.5 ps       66
final (routed, func)    +11.9 ps        +20.7 ps      +131.8 ps       +4.0 ps
final (routed, shift)   +2620.2 ps      +31.4 ps      +2798.8 ps      +9.3 ps
======================  ==============  ============  ==============  ============  ============

For comparison, the build of flow d88de73 had +19.5 ps of setup at SS after
repair, where this one has +2.0. The tree report already showed 7.2 against
25.4 ps, before any margin applied. That loss comes with the memory clock
selection of commit 9e5a8a5, which now clocks the memories at 199.6 to
267.1 ps at SS where the old build had 154.4 to 282.5. The worst setup path
at global route is ``ev_in_valid`` into the event queue slots, which has no
margin.

At global route, with the margins applied, ``llr_data`` had 142.3 ps of hold
at SS and 66.9 ps at FF (SDC figures) against 82.2 and 40.4 ps before. This
is above the SS need of 105.5 ps from the plan.

Slice alone on the new sign-off netlist and SPEF, worst port of each group:

=================================  ===================  ===================  ===================
ports                              slice alone, SS/FF   D, SS / FF           SS need (D + 6)
=================================  ===================  ===================  ===================
``llr_data``                       139.1 / 64.6         98.7 / 47.2          met (104.7)
``llr_valid``, ``llr_last``        92.7 / 42.2          58.7 / 19.5          met (64.7)
``bc_`` outputs                    114.9 / 61.9         95.4 / 43.1          met (101.4)
``ev_`` outputs                    124.3 / 69.1         93.8 / 47.5          met (99.8)
``bit_data``, ``ev_credit_in``     52.9 / 18.1          -20.6 / 5.5          met
every other input                  29.0 / 4.0           -2.0 / 0.7           met
=================================  ===================  ===================  ===================

In the rebuild D changed by at most 1.6 ps per group (``ev_`` outputs at SS).
That is within the 6 ps that the margins leave for it.

Sign-off
--------

``signoff run signoff/llrc_slice.toml -j 4 --record`` ran on this build, into
its own folder, and wrote the slice's rows of runs/signoff.csv. It took 31
minutes::

  setup_slack_ns=0.011921 hold_slack_ns=0.004048 power_mw=20.098
  cell_area_um2=3363.4 wire_length_um=1.6708e+05
  SIGNOFF PASS llrc_slice: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

=====================  =====================  =====================
figure                 flow d88de73           flow fa758a4
=====================  =====================  =====================
setup at SS            +19.2 ps               +11.9 ps
hold at FF             +5.3 ps                +4.0 ps
cell area              3,363.1 um2            3,363.4 um2
power                  20.04 mW               20.10 mW
=====================  =====================  =====================

The run used the constraints of flow fa758a4, whose shift mode still holds
``scan_en`` by case analysis. The shift constraints that time ``scan_en``
came in later, so this sign-off does not cover them, and the slice must be
signed off again with them.

Flat timing
-----------

``scripts/flat_timing.sh`` ran unchanged. Environment overrides set the
netlists and SPEF: ``NETLIST_llrc_slice`` and ``SPEF_DIR_llrc_slice`` named
the new slice's sign-off netlist and parasitics, ``NETLIST_llrc_aligner`` and
``SPEF_DIR_llrc_aligner`` the aligner of flow 33ad4f8, and ``NETLIST_llrc``
and ``SPEF_DIR_llrc`` the top of commit fe8bea5. ``OUT_DIR`` pointed outside
the shared build::

  mode   corner setup WNS  setup TNS  hold WNS   hold TNS   skew ps
  func   SS        -129.2   -10234.5       2.5        0.0      52.5
  func   FF           1.8        0.0     -44.2    -6664.5      73.9
  shift  SS        2371.1        0.0       2.5        0.0      52.5
  shift  FF        2558.0        0.0     -44.2    -6664.5      73.9

Worst flat hold through each slice's ports, before (slice of flow d88de73)
and after (flow fa758a4), with the same top and aligner:

=========  ============================  ============================  ====================  =======================
context    before, SS                    before, FF                    after, SS             after, FF
=========  ============================  ============================  ====================  =======================
u_slice0   -13.2 (``llr_data[8]``)       -5.2 (``llr_data[8]``)        +21.2 (``bc_entry``)  +20.6 (``bc_entry``)
u_slice1   -3.8 (``llr_data[81]``)       +2.4 (``llr_data[84]``)       +31.2 (``bc_entry``)  +14.1 (``ev_in_valid``)
u_slice2   -10.1 (``llr_data[43]``)      -0.2 (``llr_data[35]``)       +34.0 (``llr_last``)  +14.2 (``ev_in_valid``)
u_slice3   -2.3 (``llr_data[43]``)       +2.3 (``llr_data[45]``)       +37.8 (``bc_llr``)    +18.7 (``ev_in_valid``)
=========  ============================  ============================  ====================  =======================

``llr_data`` alone now has +45.0, +55.5, +50.2 and +57.4 ps at SS and
+20.9, +28.3, +26.8 and +29.5 ps at FF in u_slice0 to u_slice3. The flat
hold miss at SS is gone, and the summary's hold at SS went from -13.2 to
+2.5 ps. The hold at FF (-44.2 ps) and the setup at SS (-129.2 ps) are the
aligner's ``rb_`` ports, as before. The per-context hold of the ports against
their budget (``hold out``) still fails, since the budget has 0 ps of outside
minimum delay and the top's clock needs 31 to 43 ps at SS. The slice covers
that from inside.

Open and not checked
--------------------

- Flat setup through the slices' ``scan_in`` in the functional mode got
  worse with the rebuild: u_slice2 from -0.9 to -12.7 ps, u_slice3 from
  -98.5 to -127.9 ps. The margins do not touch ``scan_in``. The cause lies in
  the rebuilt slice's first scan flops or tree together with the top's long
  chain links, and it was not analysed.
- The inputs with no margin keep the least flat hold at FF, +14.1 ps at
  ``ev_in_valid``. Their D rose from -0.3 to +0.7 ps in the rebuild, which is
  still within the repair's own 10 ps.
- Only the repair stage applies the margins. Global routing and the ECO stage
  repair against the SDC alone, so any hold that routing removes from a port
  path is not restored. The final figures above show none lost below the SS
  need.
- The SS need is met through FF's margin and the buffers' SS to FF delay
  ratio, not by a constraint. It was checked per group at global route and
  on the final layout only.
- The flat figures use the top of fe8bea5, which was balanced to the old
  slice. The new slice's registers arrive about 2 ps later at SS (mean 227.7
  against 226.0 ps alone). A new top build needs another flat run.
- The derivation sessions are scratch scripts and are not in the repository.

Sign-off result
---------------

The full run on this build (flow fa758a4) gave SIGNOFF PASS, 28 checks
passed: setup +11.9 ps at SS, hold +4.0 ps at FF, power 20.10 mW. It ran with
the shift mode's case analysis on ``scan_en``, as the constraints then had.
The shift mode now times ``scan_en``, so the shift-mode slack of this build
is checked again in the section below.
