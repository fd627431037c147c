Clock insertion and derate
==========================

The clock enters llrc at its ``clk`` port and runs down the top's trunk to
the top's registers and to a tap for each partition, whose own tree then
reaches its registers. A path that crosses a level boundary shares only the
trunk's first buffers between launch and capture, and the 5% early and late
derate then acts on the rest of both branches. This record gives each level's
insertion at SS and FF and the derate that each group of crossings loses, all
from make signoff at 2c79358, and times the aligner's memory clock lead
against the read data's hold on the routed aligner.

Every figure comes from two runs, with the scripts of this commit, on the
sign-off netlists and SPEF of that build:

- ``scripts/flat_timing.sh`` (run record Flat timing: pin slew and the views),
  functional mode, whose sessions write ``clock.txt`` and the path reports
  ``derate_<group>_<max|min>.rpt``.
- ``scripts/memory_clock_lead.tcl`` in sta on the aligner alone, once for SS
  and once for FF, with its functional SDC:

.. code-block:: sh

   env PLATFORM_DIR=$FLOW_HOME/platforms/asap7 LEAD_CORNER=SS LEAD_OUT=build/own/memory_clock_lead \
     LEAD_NETLIST=$R/signoff/llrc_aligner/layout/final.v LEAD_SPEF=$R/signoff/llrc_aligner/parasitics/SS.spef \
     LEAD_SDC=constraints/llrc_aligner_func.sdc sta -no_init -exit scripts/memory_clock_lead.tcl

Arrivals are midway between the early and late values, which on a clock path
derated 5% each way is the nominal delay.

Insertion of each level
-----------------------

The top's registers and each partition's clock pin count from the ``clk``
port. A partition's own tree is its registers' arrival less the arrival at
its clock pin, taken at the first cell inside it.

============================  ===============================  ===============================
insertion (ps)                SS: earliest, mean, latest       FF: earliest, mean, latest
============================  ===============================  ===============================
top, port to registers        720.2, 750.7, 773.3              405.7, 428.3, 441.1
port to u_slice0 clock pin    550.7                            319.8
port to u_slice1 clock pin    549.2                            318.5
port to u_slice2 clock pin    555.4                            321.9
port to u_slice3 clock pin    541.3                            310.5
port to u_aligner clock pin   332.8                            209.1
u_slice0 own tree             192.1, 205.0, 219.6              112.5, 124.2, 137.3
u_slice1 own tree             192.2, 205.0, 219.6              112.6, 124.3, 137.4
u_slice2 own tree             193.0, 205.8, 220.4              113.0, 124.7, 138.0
u_slice3 own tree             192.8, 205.6, 220.2              112.9, 124.6, 137.8
u_aligner own tree            419.9, 432.7, 446.5              255.4, 265.5, 285.1
============================  ===============================  ===============================

The levels' register means lie within 18.6 ps at SS (746.9 ps in u_slice3 to
765.5 ps in u_aligner) and 46.3 ps at FF. The aligner's own tree is twice a
slice's, and the top's tap to it is shorter by about the same amount.

Derate of the crossings
-----------------------

For the worst flat path of each group, at SS for setup and at FF for hold,
launch and capture share the trunk down to the last common buffer. The
unshared parts below are nominal, and the loss is 5% of their sum. The
shared part's own derate (the pessimism) should come back as reconvergence
credit, and the last column shows what OpenSTA gave.

Setup at SS:

=========  =======================  ======================  ===========  =========  ===========  ========  ========
group      launch to capture        shared to (ps)          unshared     loss (ps)  pessimism    credited  slack
                                                            (ps)                    (ps)         (ps)      (ps)
=========  =======================  ======================  ===========  =========  ===========  ========  ========
ix         top to u_slice3          feed5, 167.6            596.6+570.3  58.3       22.2         22.2      +296.4
bit        top to u_slice0          feed5, 167.6            597.6+576.8  58.7       22.2         22.2      +250.8
ev         top to u_slice3          feed5, 167.6            595.9+567.8  58.2       22.2         22.2      +164.1
bc         top to u_slice0          feed5, 167.6            581.4+569.3  57.5       22.2         22.2      +228.1
free       u_slice0 to top          feed5, 167.6            600.4+570.3  58.5       22.2         22.2      +458.4
credit     u_slice0 to top          feed5, 167.6            605.8+565.4  58.6       22.2         22.2      +323.1
llr        u_slice1 to top          feed5, 167.6            598.6+571.6  58.5       22.2         22.2      +420.9
llr_pop    top to u_slice0          feed5, 167.6            593.6+577.2  58.5       22.2         22.2      +324.0
rb\_       port to u_aligner        trunk_20, 260.8         508.8+488.1  49.8       34.1         0.0       -82.3
dec\_      port to top              feed5, 167.6            603.1+578.0  59.1       22.2         0.0       -1.7
=========  =======================  ======================  ===========  =========  ===========  ========  ========

Hold at FF:

=========  =======================  ======================  ===========  =========  ===========  ========  ========
group      launch to capture        shared to (ps)          unshared     loss (ps)  pessimism    credited  slack
                                                            (ps)                    (ps)         (ps)      (ps)
=========  =======================  ======================  ===========  =========  ===========  ========  ========
ix         top to u_slice0          feed5, 103.6            303.1+358.5  33.1       13.4         13.4      +3.7
bit        top to u_slice0          feed5, 103.6            311.6+358.5  33.5       13.4         13.4      +18.3
ev         top to u_slice0          feed5, 103.6            305.2+360.2  33.3       13.4         13.4      +4.1
bc         top to u_slice0          feed5, 103.6            302.9+355.8  32.9       13.4         13.4      +11.8
free       u_slice0 to top          feed5, 103.6            339.8+329.8  33.5       13.4         13.4      +87.4
credit     top to u_slice0          feed5, 103.6            305.0+357.1  33.1       13.4         13.4      +9.9
llr        u_slice3 to top          feed5, 103.6            324.1+342.6  33.3       13.4         13.4      +9.4
llr_pop    top to u_slice2          feed5, 103.6            316.1+361.8  33.9       13.4         13.4      +61.0
rb\_       port to u_aligner        trunk_10, 144.8         294.8+342.2  31.8       18.4         0.0       +13.0
dec\_      top to port              feed5, 96.8             308.8        15.4       0.0          0.0       +25.7
=========  =======================  ======================  ===========  =========  ===========  ========  ========

"feed5" is ``clock_trunk_feed5/Y``, the last buffer of the trunk's feed
before it splits. Every crossing between the top and a slice loses 57 to 59
ps at SS and 33 to 34 ps at FF, about 5% of the two branches of about 580 ps
(SS) and 330 ps (FF) below the split.

The port groups count from the register that ``at_mean_arrival`` chose as the
reference pin, which in flat timing is a slice's register
(``u_slice0/u_ring.first_word[81]_reg`` at SS, a register of u_slice1 at FF).
For those paths OpenSTA credits none of the shared trunk's derate, so the
``rb_`` inputs lose 34.1 ps at SS on top of the 49.8 ps, and the ``dec_``
inputs 22.2 ps. The ``dec_`` inputs end at -1.7 ps in flat timing. In the hold check
of the ``dec_`` outputs, OpenSTA times the reference register early, like
the launch, so its branch is not derated late. That row counts the launch
side only (5% of 308.8 ps).

Memory clock lead of the aligner
--------------------------------

Each of the aligner's twelve memories gets its clock ahead of the registers'
mean, so that the write ports keep their hold (``memory_clock_lead``, 100 ps
at SS in the settings). The read data then leaves the memory early, and the
word register that takes it must still hold. At global route the lead was
estimated at 114 to 138 ps at SS and 58 to 81 ps at FF (run record Aligner
floorplan). Timed on the routed, extracted aligner:

=======================================  ==================  ==================
routed aligner, 12 memories              SS (ps)             FF (ps)
=======================================  ==================  ==================
registers' mean arrival                  443.4               270.5
lead (mean less memory clock pin)        113.0 to 129.6      61.1 to 72.8
read data hold slack, worst              +12.6               +85.5
lead at which read hold is lost          138.8               155.1
write port hold slack, worst             +123.8              +34.2
write port setup slack, worst            +27.4               +361.1
=======================================  ==================  ==================

The lead at which read hold is lost is the memory's lead plus its read hold
slack, and the table gives the least over the memories. At both corners it
belongs to ``u_page_store.g_set[1].g_page[5].u_bank.u_ram``. The worst read
path at SS:

.. code-block:: text

   10.2  293.7 ^ u_page_store.g_set[1].g_page[5].u_bank.u_ram/clk (fakeram_256x64)
  196.2  489.9 v u_page_store.g_set[1].g_page[5].u_bank.u_ram/rd_out[46] (fakeram_256x64)
    0.2  490.1 v g_shifter[5].u_shifter.word1[46]_reg/D (SDFHx1_ASAP7_75t_L)
    1.0  491.8 ^ g_shifter[5].u_shifter.word1[46]_reg/CLK (SDFHx1_ASAP7_75t_L)
    8.0  499.8   clock uncertainty
  -26.0  473.9   clock reconvergence pessimism
    3.6  477.5   library hold time
          12.6   slack (MET)

The capturing word register sits behind its page's word gate and is clocked
late (491.8 ps against the mean of 443.4 ps), so it sees the memory 198 ps
ahead, not 126. Read hold binds at SS, where the lead has 12.6 ps left and
would be lost at 138.8 ps. The design plan's bound of about 175 ps at SS
counted from the registers' mean and is 36 ps too generous for these
registers. The write ports' worst hold is at FF (+34.2 ps on g_page[1] of
set 0, lead 63.6 ps), so that memory's lead could fall by about 34 ps at FF
before its write hold is lost.

Not run
-------

- The shift mode's crossings were not analysed for derate, nor any path but
  the worst of each group.
- The loss assumes the 5% derate on every clock cell and net and no other
  difference between early and late. Slews that differ between the two
  analyses are left out.
- The memory clock lead was timed in the functional mode only, on the
  aligner alone. In flat timing the aligner's clock comes 5% derated through
  the top's trunk as well, which this session does not see.
