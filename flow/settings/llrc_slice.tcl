# FLOORPLAN
set utilization 0.54
set aspect_ratio 1.55                  ;# core height over width
set core_margin 2.16
set macro_halo 2.0

# ROUTING
set min_routing_layer M2
set max_routing_layer M5

# POWER
set strap_pitch 2.7                    ;# M5 pairs, as 5.4 left 0.56% of static drop by the memories

# SCAN
set scan_chains 2

# PLACEMENT
set place_density 0.62

# CLOCK TREE AND REPAIR
set channel_taps 0
set balance_passes 6
set balance_quantile 0.8               ;# of the registers' arrivals at SS, which early branches are raised to
set balance_tolerance 10               ;# ps
set balance_buffers 1                  ;# at most, in front of an early unit in one pass
set balance_step 17                    ;# ps, one clock buffer's delay at SS
set memory_clock_lead 60               ;# ps ahead of the registers' mean at SS
set memory_buffer_delay 20             ;# ps, the memory clock buffer's own at SS
set memory_clock_reach 20              ;# um from the clock pin to the feeding net's driver
set hold_margin 10                     ;# ps over the SDC's hold uncertainty
set slew_margin 25                     ;# percent below the Liberty limit, as extraction gives more than estimates

# GLOBAL ROUTE
set routing_layer_adjustment 0.25

# ECO
set eco_rounds 1                       ;# repair and reroute rounds on the routed block, each a full detailed route

# VIEWS
# Pin limits for the views, {glob-pattern value} with the first match winning, in ps and fF. They are the slews and
# loads that the slice's own timing uses at its pins (BUFx4 driver, 4 fF), so a view never promises a slower edge or
# a heavier load than was timed.
set pin_max_transition {
  {clk 60}
  {* 20}
}
set pin_max_load {
  {* 4}
}
