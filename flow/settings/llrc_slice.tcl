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
# Hold in ps beyond the SDC's on these ports' paths while the repair stage runs, so that the slice holds in
# every placed context. The values are FF's, which binds (the plan, Port hold margins).
set port_hold_margins {
  llr_data 55
  {llr_valid llr_last} 28
  {bc_valid bc_entry bc_llr} 51
  {ev_valid ev_entry ev_bit ev_gen ev_credit} 55
  {bit_data ev_credit_in} 11
}

# GLOBAL ROUTE
set routing_layer_adjustment 0.25

# ECO
set eco_rounds 1                       ;# repair and reroute rounds on the routed block, each a full detailed route
