Aligner power against the slice
===============================

The aligner draws 77.7 mW at SS and the slice 20.0 mW, with 80,853 and 56,802
instances. Both figures are sign-off's power check on its own workload, at the
signed-off period, on the extracted final layout: for the aligner the routed
channel-tap database (Aligner route, Routed result; the power_mw of 77.6995 in
runs/signoff.csv), for the slice its second route (llrc_slice: first route and
full sign-off, Second route and sign-off). We split them with
``scripts/power_breakdown.py``, which reads sign-off's ``power/instances.tsv``
and the final database that sign-off read, and adds the specification's
``power.macro_mw`` for each memory as sign-off does::

  openroad -python -no_init scripts/power_breakdown.py SIGNOFF_DIR/llrc_aligner 1.5
  openroad -python -no_init scripts/power_breakdown.py SIGNOFF_DIR/llrc_slice 2.5

SIGNOFF_DIR is the build's sign-off folder. Register and port activity came
from sign-off's ``activity/activity.tcl`` of the same runs.

Classes
-------

Clock buffers are the buffers and inverters reached from the clock port
through buffers and clock gates. Logic includes the hold and repair buffers.

=========================  ==============  ==============  ==========
class (cells)              aligner         slice           difference
=========================  ==============  ==============  ==========
memories, Liberty          38.13 (12)      6.37 (2)        +31.75
memories, power.macro_mw   18.00           5.00            +13.00
clock buffers              8.02 (1,322)    1.62 (447)      +6.40
logic                      7.73 (24,851)   4.36 (18,668)   +3.37
registers                  5.78 (4,250)    2.66 (3,837)    +3.12
clock gates                0.05 (40)       0.03 (43)       +0.02
total                      77.70           20.04           +57.66
=========================  ==============  ==============  ==========

All figures are in mW. The memories make 44.8 mW of the 57.7 mW difference.
A bank costs the same in both partitions (3.18 mW for a fakeram_256x64, 3.19
mW for a fakeram_256x128), because its Liberty view puts 1.345 pJ on every
clock edge with no condition on ``ce_in``, and 0.13 mW of leakage. Memory
power therefore follows the bank count and the free-running clock, not the
accesses: the aligner has six times the slice's banks.

The aligner's registers are only 11% more than the slice's, but they draw
2.2 times as much. Their clock runs in 66% of the cycles on average against
35% in the slice, because the 3,264 registers of the beat pipeline (page
input, words, previous and neighbour words, regions, index) are clocked in 40
to 97% of the workload's cycles (81% for most of them), and their data toggle
in about 19%. That is the work of the partition, not waste.

Units
-----

Registers, clock gates and memories are counted by their instance names.
Registers that drive a port or a module output carry that net's name after
flattening, so ``ix_data`` counts to the index former and ``offset_words`` to
the configuration. Logic cells count to the unit whose registers their outputs
reach first, and a clock buffer to the unit of its sinks, or to "shared" when
it feeds several. The aligner top holds the region pipeline (768 registers),
the credits and the issue control.

===============  =============  ===========  =====  ==========  =====
unit             clock buffers  clock gates  logic  registers   total
===============  =============  ===========  =====  ==========  =====
page store       2.55           0.02         3.54   1.35        7.45
shifters         2.25           0.02         2.32   2.34        6.93
index former     0.51           0.00         1.15   0.66        2.32
aligner top      0.93           0.01         0.38   0.97        2.29
packet rx        0.36           0.00         0.33   0.40        1.08
config           0.05           0.00         0.01   0.06        0.12
shared           1.38                                           1.38
memories                                                        56.13
===============  =============  ===========  =====  ==========  =====

Clock buffers by origin:

===============================  ================  ==============
origin (flow)                    aligner           slice
===============================  ================  ==============
balance chains (balance\_*)      666, 3.99 mW      45, 0.12 mW
tree builder (clkbuf\_*)         566, 3.21 mW      400, 1.47 mW
channel trunk (channel\_*)       77, 0.59 mW       none
memory clock buffers             12, 0.20 mW       2, 0.03 mW
===============================  ================  ==============

Every balance buffer is a BUFx12f (the flow's clock buffer) that drives a
single pin, either the next buffer of its chain or a unit's clock input. One
draws 6.0 uW, 4.9 uW of it internal. The balance step raises every early unit
to the 95% quantile of the registers' arrivals in steps of one BUFx12f (17
ps). In the clock rework's build (the database of the ECO stage's test, Aligner
ECO stage: DRT-1231 on untouched pins) the tree builder left the registers
between 250 and 451 ps at SS against a target of 436 ps, and the routed
database holds 640 balance buffers and 142 channel buffers, all BUFx12f. The
waste is therefore still there after the rework.

Waste and proposed fixes
------------------------

None of these fixes was built or run. The savings are estimates from the
figures above and the SS Liberty of the cells named.

- Memory clocks. Each bank is clocked in every cycle, while its enable is
  high in 83.7% (set 0) and 79.0% (set 1) of the workload's cycles. A clock
  gate in front of each bank's clock pin, enabled by the bank's own enable
  (the ``enable`` of ``llrc_sram_256x64``), would save the 1.345 pJ edges of
  the idle cycles: 6 x 3.03 x (0.163 + 0.210) = 6.8 mW, less 12 gates at
  about 1.3 uW each. The memory model ignores clock edges with ``ce_in`` low,
  so the function is unchanged. The gate's enable must then meet its setup
  with the memories' clock 60 ps ahead of the registers, which we have not
  timed. The 1.5 mW a bank that sign-off adds by ``power.macro_mw`` does not
  change.
- Balance chains. A BUFx2 driving a BUFx2 gives about 21 ps at SS, against
  17 ps for a BUFx12f driving a BUFx12f, and takes about a fifth of its
  internal energy (0.44 against 2.30 fJ a cycle in the SS table at 10 ps of
  slew) and a quarter of its input capacitance (0.52 against 2.26 fF). About
  540 BUFx2 at about 1.2 uW each would replace the 666 BUFx12f, which saves
  about 3.3 mW. This is a change of ``buffer_master`` in flow/cts.tcl and of
  ``balance_step`` in the aligner's settings. The HB delay cells would cost
  less again, but they are outside the flow's cell list and scale differently
  from the tree's buffers between SS and FF, which the top's balance relies
  on.
- Page input registers. Their gate opens on ``rb_page_ready`` (clock in
  96.7% of cycles), while a page word is accepted only when
  ``rb_page_valid`` is high as well (81.8%). Gating the 384 registers on the
  accept would save about 0.17 mW, 15% of their own 0.68 mW and of the 0.43
  mW of the 52 buffers on their branch. The packet receiver's ``pin_data`` registers (clock in
  94.8% of cycles, ``rb_sense_valid`` high in 86.9%) would save about 0.03 mW
  the same way.
- Static registers. 266 registers on the free clock change their output in
  under 1% of the cycles (the shifters' ``shift``, ``offset_words``,
  ``next_class_map``, ``prev_class_map``, ``ring_free_q`` among them) and
  draw 0.31 mW. A gate on the configuration write would save most of it.

Together the memory gates and smaller balance cells would save about 10 mW, a
seventh of the aligner's figure. The register pipeline and the memories'
fixed estimate stay.

What was not checked
--------------------

- The unit split of logic follows fan-out, so a cell that feeds several
  units counts to one of them.
- The savings are estimates. They assume the workload's activity and the
  cells' SS tables, and leave out the wire of the new cells and any change of
  repair or hold buffering.
- The sign-off run predates the clock rework. Only the clock buffer counts
  of the rework's routed database were read, not its power.
