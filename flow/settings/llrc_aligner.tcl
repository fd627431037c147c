# FLOORPLAN
set utilization 0.54
set aspect_ratio 0.60                  ;# core height over width
set core_margin 2.16
set macro_halo 2.0
set pair_channel 23.0                  ;# between the two banks of a pair, pin edges facing
set set_gap 4.032                      ;# between the two rows of banks, within the halos, on the M4 tracks
set sense_pin_span 60.0                ;# um of the west edge from the south corner, for the sense beats

# ROUTING
set min_routing_layer M2
set max_routing_layer M5

# POWER
set strap_pitch 2.7                    ;# M5 pairs, as 5.4 left 0.56% of static drop by the memories

# SCAN
set scan_chains 4

# PLACEMENT
set place_density 0.62

# CLOCK TREE AND REPAIR
set channel_taps 1                     ;# a tap per channel and stretch of band, as the memories block M1 to M4
set clock_net_span 40                  ;# um along the band, widest spread of one net above the taps
set channel_head_rise 20               ;# um above the mouth, from which a channel's registers get a head buffer
set balance_passes 6
set balance_quantile 0.95              ;# of the registers' arrivals at SS, which early branches are raised to
set balance_tolerance 10               ;# ps
set balance_buffers 6                  ;# at most, in front of an early unit in one pass
set balance_step 17                    ;# ps, one clock buffer's delay at SS
# The page and sense data input registers are balanced ahead of the target, so that their hold need at FF falls
# by more than their setup at SS. Their spread from the mean must stay within 44.4 ps at every corner.
set balance_leads {
  u_page_store.u_page_in_gate.u_icg 45
  u_packet_rx.u_pin_gate.u_icg 30
}
set memory_clock_chain 1               ;# a buffer chain up each channel, as the north row's pins lie far from the band
set memory_clock_lead 100              ;# ps ahead of the registers' mean at SS, within the read data's 196 ps
set memory_clock_reach 20              ;# um from the chain's mouth to the feeding net's driver
set hold_margin 10                     ;# ps over the SDC's hold uncertainty
set slew_margin 25                     ;# percent below the Liberty limit, as extraction gives more than estimates

# HOLD CELLS
# The HB delay cells, which the *xp* pattern bars, are freed for the general hold repair.
# The floorplan check reads this file without the cell settings.
if {[info exists dont_use_cells]} {
  set dont_use_cells [lsearch -all -inline -not -exact $dont_use_cells *xp*_ASAP7*]
  lappend dont_use_cells A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7*
}

# SIZED HOLD DELAY
# The read-buffer inputs take their hold delay one cell a round, sized in the repair stage and again on the global
# routes. Plain SLVT buffers give the most delay at FF for their delay at SS (1.8 times, against about 3 for
# HB4xp67), which the inputs' setup at SS needs.
set port_hold_ports {rb_page_* rb_sense_*}
set port_hold_cells {
  {BUFx2_ASAP7_75t_SL {SS 18 FF 10}}
}
set port_hold_margin 3                 ;# ps, as each cell costs about 18 ps of setup at SS
set port_hold_rounds 6

# GLOBAL ROUTE
set routing_layer_adjustment 0.25

# ECO
# The read-buffer windows close over rounds, each fitted on the last round's extracted layout: on the route of
# 39a8505, setup at SS -12.2, -4.9 and -4.7 ps and hold -7.9, -3.9 and -1.2 ps after rounds one to three (run record
# Aligner ECO: read-buffer windows, port registers and the budget reference).
set eco_rounds 3                       ;# repair and reroute rounds on the routed block, each a full detailed route

# VIEWS
# Pin limits for the views, {glob-pattern value} with the first match winning, in ps and fF. They are the slews and
# loads that the aligner's own timing uses at its pins (BUFx4 driver, 4 fF), so a view never promises a slower edge or
# a heavier load than was timed.
set pin_max_transition {
  {clk 25}
  {rb_page_data* 25}
  {* 20}
}
set pin_max_load {
  {* 4}
}
