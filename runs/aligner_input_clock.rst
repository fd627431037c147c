Aligner clock for the read-buffer inputs
========================================

The aligner's read-buffer data inputs go straight into input registers at
their pins: ``rb_page_data`` into ``u_page_store.page_in_data`` (384
registers behind ``u_page_store.u_page_in_gate``) and ``rb_sense_data`` into
``u_packet_rx.pin_data`` (192 registers behind ``u_packet_rx.u_pin_gate``).
With the budgets of the rebudget (design plan, Port budgets) each of them has
a window that the clock tree decides. Setup at SS loses the derate between
the reference register timed late and the input register timed early, and
hold at FF loses it the other way, on top of 8 ps of uncertainty and the
negative minimum budget. Whatever hold delay closes FF costs about three times
its delay at SS.

We built the aligner of commit eb2252f with these budgets, then the two
changes below, each from its placed database through global route with make
(4 threads), in a build folder of our own. The placed database was
byte-identical to the one the first build started from. Detailed routing and
sign-off were not run.

The tree before
---------------

The balance stage raised every early branch to the page input registers. At
the tree of eb2252f (logs/cts.log)::

  balance pass 1: target 460.3 ps, registers 225.5 to 467.5 ps, 89 early and 0 late units, 0 moved
  balance pass 6: target 460.3 ps, registers 449.7 to 486.3 ps, 0 early and 28 late units, 1 moved

The 384 ``page_in_data`` registers got no balance buffer, and most other units
got 6 to 15. Their clock passed 13 buffers and the clock gate before the tap at
the channel mouth, then 90 um of wire up the channel and two more tree levels
to the north-edge registers. The nets above the taps carried buffers that
drove no wire: a reach buffer wherever the driver stood a few microns off its
loads' middle (``channel_stretch_2`` at 105.6 um and ``channel_stretch_2_reach_1``
at 105.3 um), and a split buffer in front of every half that held one load
(``channel_root_1_3_west`` beside ``channel_stretch_2``). The nets above the
taps held 18 split buffers in all.

Changes
-------

- ``flow/channel_clock.tcl``: a driver within half of ``clock_net_span`` of
  its loads' middle gets no reach chain, and a half with a single load keeps it
  on the parent net. The wires are the same, only the idle stages go. The
  split buffers fell from 18 to 8 and the balance target from 460.3 to
  397.7 ps. Only the aligner builds channel taps.
- ``flow/backend.tcl``, ``flow/settings/llrc_aligner.tcl``: ``balance_leads``
  names clock gates whose registers the balance takes to the target less a
  lead, 45 ps for the page input gate and 30 ps for the sense input gate. The
  sense gate then gets fewer balance buffers. The page gate was moved by the
  balance from its stretch's split net to ``channel_stretch_2_net``. The slice
  sets no lead. Its tree, built from the placed database of make signoff at
  2c79358 with the scripts before and after this change, gave byte-identical
  ``cts.odb`` files.

Results at global route
-----------------------

Figures from ``reports/global_route.txt`` of each build, at the end of the
stage. The memory clock lead is the register mean less the memories' clock
pins at SS, and read hold is lost at 138.8 ps (run record Clock insertion and
derate).

======================================  ===================  ===================  ===================
global route, end                       eb2252f              c4352a9 (splits)     e4b9567 (leads)
======================================  ===================  ===================  ===================
setup WNS / TNS at SS (ps)              -211.4 / -61,119     -176.5 / -50,661     -106.8 / -32,170
setup WNS at FF (ps)                    -7.4                 +13.8                +34.4
hold WNS / TNS at SS (ps)               -60.3 / -9,527       -42.7 / -3,520       -45.4 / -7,422
hold WNS / TNS at FF (ps)               -50.6 / -8,365       -42.1 / -4,568       -42.5 / -7,239
balance target at the tree (ps)         460.3                397.7                397.7
register mean, SS / FF (ps)             478.3 / 291.8        412.6 / 250.4        406.8 / 246.7
registers at SS (ps)                    465.0 to 508.5       398.6 to 439.2       371.6 to 424.0
worst port register, SS / FF (ps)       +30.3 / +17.1        +26.5 / +17.3        -35.2 / -23.4
memory clock lead at SS (ps)            109.5 to 134.0       107.3 to 133.2       98.4 to 127.9
page input hold cells, repair + GR      769 + 792            785 + 780            384 + 388
global route overflow                   0                    0                    0
======================================  ===================  ===================  ===================

The read-buffer inputs, worst slack over each group in ps, from a session
that read each global route database with the functional SDC after the routed
estimate (the order of ``flow/global_route.tcl``). Figures in parentheses
count the failing endpoints.

===================  ============  =================  =================  =================
group                check         eb2252f            c4352a9            e4b9567
===================  ============  =================  =================  =================
``rb_page_data``     setup SS      -211.8 (384)       -173.3 (384)       -106.6 (384)
``rb_page_data``     setup FF      -5.2 (4)           +15.3              +33.9
``rb_page_data``     hold FF       +15.2              +11.9              +12.3
``rb_page_data``     hold SS       +60.7              +52.9              +47.6
``rb_sense_data``    setup SS      -2.0 (8)           -4.5 (41)          +85.7
``rb_sense_data``    hold FF       -51.5 (192)        -42.9 (192)        -41.5 (192)
``rb_sense_data``    hold SS       -58.9 (182)        -45.0 (98)         -43.8 (192)
``rb_page_valid``    setup SS      -46.5 (10)         -20.1 (2)          -10.1 (1)
``rb_sense_valid``   hold FF       -16.2 (3)          -12.4 (3)          -16.1 (3)
``rb_sense_last``    hold FF       -19.9 (3)          -16.1 (3)          -19.8 (3)
``rb_sense_cfg``     hold FF       -0.6 (2)           +3.6               -0.5 (1)
===================  ============  =================  =================  =================

Cause
-----

The window of a data input is its setup slack at SS without hold delay (S)
against its hold shortfall at FF without it (H). An HB4xp67 added 124.5 ps at
SS on ``rb_page_data[242]`` and 43.5 ps at FF on ``rb_page_data[307]``, about
three times, while the balance buffers (BUFx12f) take 15 to 17 ps at SS and
9 to 10.5 ps at FF, about 1.6 times. From the worst paths of each group:

===========================  =====================  =====================
window (ps)                  c4352a9                e4b9567
===========================  =====================  =====================
``rb_page_data``, S / H      +62.9 / 43.3           +17.9 / 31.2
``rb_sense_data``, S / H     +106.6 / 55.9          +85.7 / 41.5
===========================  =====================  =====================

The shorter tree cuts the derate that the clock costs every port path by
about a tenth of the insertion saved. The lead is what moves the window, and
it pays only where it holds at FF. At the tree the page registers led the mean
by 18 to 36 ps at SS and 11 to 22 ps at FF. Once routed, the register of
``rb_page_data[307]``, on the tap of the east pair channel, was clocked at
253.8 ps late at FF, about 5 ps ahead of the mean. Their clock comes through
one buffer less, which scales with the corner, but the tap's 90 um channel
wire does not. On the worst paths the page lead took 45 ps of S for 12 ps of
H. The page inputs now need one HB4xp67 where they needed two cells, which
is where their gain in setup comes from. No delay cell closes them, since
31.2 ps at FF takes more than 17.9 ps at SS with any cell of the library.
The sense lead took 20.9 ps of S for 14.4 ps of H.

The sense window at SS is now wide (+85.7 ps against 41.5 ps at FF), but
``repair_timing -hold`` inserted nothing on it (``RSZ-0064``, WNS -45.1 ps
before and after). With the 10 ps hold margin the inputs need 51.5 ps at FF
within 85.7 ps at SS, so a ratio under 1.7, which no HB cell gives. Of the FF
shortfall, 37.7 ps does not come from the clock: 24 ps of minimum budget,
8 ps of uncertainty and 5.7 ps of hold time on the falling edge::

  228.8   reference register shift_region[141]_reg, early
  -24.0   input external delay
  15.4    port and input buffer
  248.0   u_packet_rx.pin_data[185]_reg/CLK, late (236 ps nominal against a mean of 246.7 ps)
  8.0     clock uncertainty
  5.7     library hold time
  -41.5   slack (VIOLATED)

Open
----

- Neither data window is closed at global route. ``rb_page_data`` misses
  setup at SS on all 384 inputs (-106.6 ps), and ``rb_sense_data`` misses
  hold at FF and SS on all 192 (-41.5 and -43.8 ps). The handshake inputs
  ``rb_sense_valid`` and ``rb_sense_last`` miss hold at FF by up to 19.8 ps,
  and ``rb_page_valid`` setup at SS by 10.1 ps.
- The page lead is worth less at FF than at SS. A lead that keeps its ratio
  would come from moving the page taps' trees, not the gate. A lead of 30 ps
  for the page gate, and none, with the sense lead alone, were not built to
  global route, and the better of them is not known.
- The hold delay sizing (step 3) was not changed. A rung of plain buffers in
  ``port_hold_cells`` and the sense inputs in ``port_hold_ports`` would fit
  the sense window at SS better than the HB cells, but were not tried.
- Hold TNS at SS and FF is worse with the leads than with the split fix alone
  (-7.4 against -3.5 ns at SS), all on the sense inputs, which got no hold
  delay.
- The sense input registers lead the mean by 35.2 ps at SS on the global
  route estimate, 9.2 ps inside the 44.4 ps limit for port registers. The
  extracted figure was not measured.
- The balance left 12 late units unmoved at the tree. Its window of 20 ps below
  the wanted arrival often finds no net, since a stage is about 30 ps.
- The repair stage reads the SDC before it estimates parasitics, so its
  reference register is chosen on a tree without wire. A session in that order
  on the global route database of eb2252f chose a register 16 ps from the mean
  at SS. The global route stage reads it after the estimate.
- Detailed routing, the ECO stage and sign-off were not run on either change,
  and flat timing with the top was not run. The slice was checked at the tree
  only.
