run,level,stage reached,setup WNS ps (SS),TNS ps (SS),hold WNS ps,overflow,DRC count,area um2,commit,date
trial_place,llrc_slice,place,0.0,0.0,not run,not run,not run,11694 (die),2b72b44,2026-12-22
trial_place,llrc_aligner,place,-8.9,-11.2,not run,not run,not run,22787 (die),2b72b44,2026-12-22
trial_place,llrc,place (partition views without clock tree),14.4,0.0,not run,not run,not run,82022 (L die),2b72b44,2026-12-22
first_route,llrc_slice,final (routed),11.6,0.0,2.5 (FF),0,0 (flow) / 0 judged (sign-off),11694 (die),770cb65,2026-12-22
first_signoff,llrc_slice,full sign-off: FAIL (ir 0.561%; slew 73 pins; record),11.6,0.0,2.5 (FF),0,0 judged,11694 (die),770cb65,2026-12-22
cts_trials,llrc_aligner,global route (setup before repair -398 ps; registers 331 to 448 ps at SS),not final,not final,not final,0,not run,22787 (die),uncommitted flow,2026-12-22
second_route,llrc_slice,final (routed),19.2,0.0,5.3 (FF),0,0 (flow) / 0 judged (sign-off),11694 (die),d88de73,2026-12-22
second_signoff,llrc_slice,full sign-off: PASS (28 checks),19.2,0.0,5.3 (FF),0,0 judged,11694 (die),d88de73,2026-12-22
stock_tree_route,llrc_aligner,global route (stopped in hold repair after 55 min; registers 329 to 477 ps at SS),-242.2 (before repair),-5412.2 (before repair),-81.6 (FF; before repair),0,not run,22787 (die),d88de73,2026-12-22
channel_taps_route,llrc_aligner,final (routed),-105.0,-1723.4,-51.5 (FF),0,0 (flow),22787 (die),33ad4f8 (finish 6a49565),2026-12-22
port_fence_trial,llrc_aligner,global route before repair (dropped),-288.1,-13822.4,-91.1 (FF),0,not run,22787 (die),uncommitted trial on 33ad4f8,2026-12-22
top_route,llrc,global route (detailed route stopped: 1419 violations after eleven passes),-112.1,-12674.1,-30.5 (FF),301,not final,82022 (L die),40882a4,2026-12-23
band16_route,llrc,global route (band 17.3 um; first detailed-routing pass 6633 violations),-164.8,-765.9,-35.5 (FF),0,not final,84725 (L die),4c4ef28 with band_height 16,2026-12-23
band12_trial,llrc,global route (band 11.9 um; dropped: first detailed-routing pass 13156 violations),-182.4,-787.1,-31.0 (FF),103,not final,82275 (L die),9feefb0,2026-12-23
density_trial,llrc,global route start (band 11.9 um and placement density 0.45; dropped),-167.6 (before repair),-1530.7 (before repair),-24.3 (FF; before repair),155,not run,82275 (L die),uncommitted trial on 9feefb0,2026-12-23
band16_final,llrc,final (routed; 1 router violation against the notch blockage),-154.7,-1382.0,-47.1 (FF),0,1 (flow),84725 (L die),49c47f0 (GDS 3471df9),2026-12-23
top_signoff,llrc,full sign-off: FAIL (24 passed; failed: routing / ir / slack / electrical / levels / record),-155.2,not given,-47.0 (FF),0,1 (router); deck clean,84725 (L die),49c47f0 (GDS 3471df9),2026-12-23
make_signoff,llrc_slice,full sign-off: PASS (27 checks; make signoff from a clean checkout),16.8,0.0,1.4 (FF),0,0 judged,11694 (die),49c47f0,2026-12-23
make_signoff,llrc_aligner,eco stage stopped (STA-1670 on the extracted SPEF); sign-off failed on missing files,not final,not final,not final,0,0 (flow),22787 (die),49c47f0,2026-12-23
make_signoff,llrc,not built (the aligner's views were missing),not run,not run,not run,not run,not run,not run,49c47f0,2026-12-23
clock_rework_route,llrc_aligner,detailed route (0 violations); ECO stage failed on DRT-1231 after three attempts,-136.2 (extracted),-1748.1 (extracted),-10.6 (FF; extracted),0,0 (flow),22787 (die),eb161df (ECO stage 07a78da),2026-12-23
grid_signoff,llrc,full sign-off: FAIL (24 passed; failed: routing on a stale pending row / record; open: ir / slack / electrical / levels),-139.8,not given,-37.8 (FF),2 (global route),0,84725 (L die),fe8bea5,2026-12-23
floorplan_trial1,llrc_aligner,global route stopped (GRT-0116; page pins north),-6.7 (repair; placement estimate),-7.1 (repair),-1.7 (FF; repair),16,not run,22787 (die),uncommitted: 5ced607 without the memory clock chains and HB cells (sense pins over 40 um),2026-12-23
floorplan_trial2,llrc_aligner,global route (page pins north; memory clock chains),0.3,0.0,-4.8 (FF),5 (after repair),not run,22787 (die),uncommitted: 5ced607 without the HB cells (sense pins over 40 um),2026-12-23
floorplan_trial3,llrc_aligner,global route (page pins north; memory clock chains; HB hold cells),-1.7,-3.3,2.3 (FF),0,not run,22787 (die),5ced607 (rebuilt at e4a68dc to the same figures),2026-12-23
port_hold_route,llrc_slice,final (routed),11.9,0.0,4.0 (FF),0,0 (flow) / 0 judged (sign-off),11694 (die),fa758a4,2026-12-23
port_hold_signoff,llrc_slice,full sign-off: PASS (28 checks; port hold margins; shift mode with scan_en held),11.9,0.0,4.0 (FF),0,0 judged,11694 (die),fa758a4,2026-12-23
floorplan_route,llrc_aligner,detailed route (2 shorts left); ECO stage stopped on them,-9.1 (extracted),-75.0 (extracted),-1.6 (FF; extracted),0,2 (router),22787 (die),e4a68dc with the ECO stage of e18c826,2026-12-23
eco_drt1231_fix,llrc_aligner,ECO stage clean (0 router violations); finish; sign-off timing only: setup -135.2 ps SS; hold +7.5 ps; 54 slew pins,-124.2 (extracted),-767.2 (extracted),+7.5 (FF; extracted),0,0 (flow),22787 (die),eb161df (ECO stage e18c826),2026-12-23
make_signoff,llrc_slice,full sign-off: PASS (28 checks; make signoff from a clean checkout; run restarted in its build folder after the aligner's route was killed for memory),16.8,0.0,1.4 (FF),0,0 judged,11694 (die),1ce9345,2026-12-23
make_signoff,llrc_aligner,eco stage: one stop on DRT-1231 then 402 router violations (before the fix of e18c826); sign-off failed on missing files,not final,not final,not final,0,402 (eco route),22787 (die),1ce9345,2026-12-23
make_signoff,llrc,not built by the end of the round (the aligner's ECO stage ran again for its views),not run,not run,not run,not run,not run,not run,1ce9345,2026-12-23
closure_route,llrc,detailed route (0 violations) on the partition views of d88de73 and 33ad4f8,-96.3 (extracted),-546.4 (extracted),-33.8 (FF; extracted),0,0 (router),103693 (L die),6056b01,2026-12-23
closure_eco,llrc,ECO round (0 router violations) and finish; sign-off parasitics/slack/electrical/clocks: slack open at the aligner's ports,-93.4 (sign-off),not given,-29.3 (FF; sign-off),0,0 (router),103693 (L die),6056b01 (ECO stage 688b04e),2026-12-23
make_signoff,llrc_slice,full sign-off: FAIL on gatesim (assertion before the first reset; fixed at 8ff012b) and record (figures moved); every timing check passed (make signoff from a clean checkout; empty build folder),16.2,0.0,9.3 (FF),0,0 judged,11694 (die),07264c3,2026-12-23
make_signoff,llrc_aligner,full sign-off: FAIL on slack (rb_page_valid through two HB4xp67) gatesim and record; hold port skew (19.5 ps) slew IR (0.242%) DRC and LVS passed,-20.2,-138.6,9.1 (FF),0,0 judged,22787 (die),07264c3,2026-12-23
make_signoff,llrc,global route on those partitions' views (detailed route 8229 s to 0 violations; ECO round and sign-off still running when recorded),-141.5 (global route),-7697 (global route),1.0 (FF; global route),33,0 (router),103693 (L die),07264c3,2026-12-23
sized_hold,llrc_aligner,detailed route with the page inputs' hold delay sized in repair (flow's extraction; after its ECO round -18.6 ps),-2.0 (extracted),-2.0 (extracted),-8.8 (FF; before ECO),0,0 (router),22787 (die),4f4c529,2026-12-23
make_signoff,llrc,ECO round (0 router violations) finish and GDS; sign-off still running when recorded,-117.5 (extracted),-12410 (extracted),8.5 (FF; extracted),0,0 (router),103693 (L die),07264c3,2026-12-23
make_signoff,llrc,sign-off partial at the stop: setup -115.7 (rb_page_data[344]; 318 endpoints) and output setup -34.3 (rb_sense_ready); hold and slew met; LVS equiv routing passed,-115.7 (sign-off),-11770 (sign-off),met (sign-off),0,not yet (drc running),103693 (L die),07264c3,2026-12-23
eco_trim,llrc_aligner,ECO stage by hand with the surplus hold trim on the routed aligner of make signoff at e616e0a (4 route threads),15.1 (extracted),0.0 (extracted),8.4 (FF; extracted),0,0 (router),22787 (die),875ec09,2026-12-24
top_gr_trim,llrc,global route on the trimmed aligner's views (scan_en tree; port gate taps),-18.3 (estimate),-63.2 (estimate),3.8 (FF; estimate),0,not run,103693 (L die),875ec09,2026-12-24
make_signoff,llrc_slice,full sign-off: SIGNOFF PASS,16.2 (sign-off),0.0 (sign-off),9.3 (FF; sign-off),0,0,11694 (die),875ec09,2026-12-24
make_signoff,llrc_aligner,full sign-off: SIGNOFF OPEN (mutants),13.8 (sign-off),0.0 (sign-off),9.4 (FF; sign-off),0,0,22787 (die),875ec09,2026-12-24
make_signoff,llrc,full sign-off: SIGNOFF FAIL on scan-path slack (and a stale pending row),-27.2 (sign-off),-55.2 (sign-off),-10.7 (FF; sign-off),0,0,103693 (L die),875ec09,2026-12-24
top_gr_closed_margins,llrc,global route with M2 and M3 closed in the margins around the aligner (dropped),-69.2 (estimate),-1257.1 (estimate),-8.5 (FF; estimate),not read,not run,103693 (L die),d0e640a,2026-12-24
make_signoff,llrc_slice,full sign-off: SIGNOFF PASS,16.2 (sign-off),0.0 (sign-off),9.3 (FF; sign-off),0,0,11694 (die),d0e640a,2026-12-24
make_signoff,llrc_aligner,full sign-off: SIGNOFF OPEN (mutants),13.8 (sign-off),0.0 (sign-off),9.4 (FF; sign-off),0,0,22787 (die),d0e640a,2026-12-24
make_signoff,llrc,full sign-off: SIGNOFF FAIL on stale pending rows and the unlisted scan_in crossing; timing met,0.17 (sign-off),0.0 (sign-off),6.3 (FF; sign-off),0,0,103693 (L die),d0e640a,2026-12-24
signoff_recheck,llrc,full sign-off of the top of make signoff at d0e640a with the scan_in crossing listed: SIGNOFF OPEN (levels),0.17 (sign-off),0.0 (sign-off),6.3 (FF; sign-off),0,0,103693 (L die),ab48633,2026-12-24
eco_crossing_reroute,llrc,crossings to the aligner's north-edge pins routed again with M2 to M4 closed north of it on the routed top of make signoff at d0e640a (dropped; flat rb_page_data -76.2 against -76.9),-76.2 (flat),not read,12.3 (FF; flat rb_page_data),not read,0 (router),103693 (L die),2567836,2026-12-24
make_signoff,llrc_slice,full sign-off: SIGNOFF PASS,16.2 (sign-off),0.0 (sign-off),9.3 (FF; sign-off),0,0,11694 (die),94764c5,2026-12-24
make_signoff,llrc_aligner,full sign-off: SIGNOFF OPEN (mutants),13.8 (sign-off),0.0 (sign-off),9.4 (FF; sign-off),0,0,22787 (die),94764c5,2026-12-24
make_signoff,llrc,full sign-off with the ECO stage's level balance (flat skew 18.6 ps): SIGNOFF FAIL (setup on two rb_page inputs),-0.96 (sign-off),-1.4 (sign-off),6.3 (FF; sign-off),0,0,103693 (L die),94764c5,2026-12-25
eco_setup_margin,llrc,ECO stage with a 3 ps setup margin on the route of make signoff at 94764c5 and the final stage; signoff --only slack (not a full sign-off),2.2 (sign-off slack check),0.0 (sign-off slack check),5.6 (FF; sign-off slack check),not read,0 (router),103693 (L die),0e7f41f,2026-12-25
eco_setup_margin_signoff,llrc,full sign-off of the ECO trial with the 3 ps setup margin (own out folder): SIGNOFF OPEN (levels),2.2 (sign-off),0.0 (sign-off),5.6 (FF; sign-off),0,0,103693 (L die),0e7f41f,2026-12-25
crossing_wide_rule,llrc,detailed route of the crossings again with a 0.16 um rule on M6 and M7 for 259 nets on the ECO margin trial's routed top; stopped in its first iteration on DRT-0255 in the north margin (dropped),not run,not run,not run,not read,not run (stopped),103693 (L die),0e7f41f,2026-12-25
make_signoff,llrc_slice,full sign-off: SIGNOFF PASS,16.2 (sign-off),0.0 (sign-off),9.3 (FF; sign-off),0,0,11694 (die),2f7345f,2026-12-25
make_signoff,llrc_aligner,full sign-off: SIGNOFF OPEN (mutants),13.8 (sign-off),0.0 (sign-off),9.4 (FF; sign-off),0,0,22787 (die),2f7345f,2026-12-25
make_signoff,llrc,full sign-off with the ECO stage's 3 ps setup margin: SIGNOFF OPEN (levels),2.2 (sign-off),0.0 (sign-off),5.6 (FF; sign-off),0,0,103693 (L die),2f7345f,2026-12-25
make_signoff,llrc_slice,full sign-off in one make signoff from a clean checkout: SIGNOFF PASS,16.2 (sign-off),0.0 (sign-off),9.3 (FF; sign-off),0,0,11694 (die),2c79358,2026-12-25
make_signoff,llrc_aligner,full sign-off in one make signoff from a clean checkout: SIGNOFF OPEN (mutants),13.8 (sign-off),0.0 (sign-off),9.4 (FF; sign-off),0,0,22787 (die),2c79358,2026-12-25
make_signoff,llrc,full sign-off in one make signoff from a clean checkout (release 1.0): SIGNOFF OPEN (levels),2.2 (sign-off),0.0 (sign-off),5.6 (FF; sign-off),0,0,103693 (L die),2c79358,2026-12-25
crossing_wide_rule,llrc,global route (wide rule on 258 read-buffer crossings; GRT-0273 gave it up on 256; dropped),-81.4,-147.8,0.4 (FF),46,not run,103693 (L die),uncommitted trial on 9995ea8,2026-12-25
crossing_column_repeaters,llrc,global route (156 crossing repeaters in the west column; dropped),-64.4,-1882.4,-5.2 (FF),103,not run,103693 (L die),uncommitted trial on 9995ea8,2026-12-25
crossing_north_rows,llrc,global route (156 crossing repeaters in rows north of the aligner; M5 straps blocked there as no VSS strap reaches them; not landed),-36.5,-565.6,-8.7 (FF),123,not run,103693 (L die),uncommitted trial on 9995ea8,2026-12-25
crossing_west_pins,llrc_aligner,global route (rb_page pins on the west edge with an 11.52 um corridor; dropped),-236.5,-2566.8,-11.4 (FF),0,not run,22787 (die),uncommitted trial on 9995ea8,2026-12-25
crossing_ports_by_reach,llrc,global route (rb_page ports by reach alone),-9.6,-14.4,-4.1 (FF),179,not run,103693 (L die),ab67029 without the closed margin,2026-12-25
crossing_margin_closed,llrc,global route (M2 and M4 closed north of the aligner alone; balance database of 2c79358),-17.3,-17.3,-15.8 (FF),59,not run,103693 (L die),ab67029 without the port order,2026-12-25
crossing_margin_region,llrc,global route (rb_page ports by reach and M2 and M4 closed north of the aligner by a region adjustment; flat worst slew at an aligner pin 311.6 ps),-20.0,-89.1,1.9 (FF),177,not run,103693 (L die),ab67029,2026-12-25
crossing_chosen,llrc,global route (rb_page ports by reach and M2 and M4 closed north of the aligner by obstructions; flat worst slew at an aligner pin 246.3 ps),2.7,0.0,2.4 (FF),270,not run,103693 (L die),f31f219,2026-12-25
aligner_input_clock,llrc_aligner,global_route (tree splits and input register leads),-106.8,-32170.2,-45.4 (SS),0,not run,22787 (die),e4b9567,2026-12-25
partitions_rebudget,llrc_slice,final (new RTL and the rebudget; signed off),8.5,0.0,9.1 (FF),0,0,11672 (die),346eb7d,2026-12-25
partitions_rebudget,llrc_aligner,final (new RTL and the rebudget; misses on the read-buffer data inputs),-101.7,-1434.8,-52.9 (SS),0,0,22787 (die),346eb7d,2026-12-25
partitions_rebudget,llrc,global route (on the two partitions above with the new crossing; hold delay at the page ports; overflow at the stage end),-247.6,-8568.9,-17.2 (FF),1310,not run,103693 (L die),41821e2,2026-12-25
aligner_input_gate_delay,llrc_aligner,global route (input gates clocked through an HB4xp67 each from an early net; BUFx2 SLVT hold delay at every read-buffer input; SLVT share 25.5%; dropped),-65.9,-13392.6,-11.1 (FF),0,not run,22787 (die),uncommitted trial on 8d06a97,2026-12-25
aligner_balance_quantile,llrc_aligner,global route (balance target at the 0.75 quantile of the arrivals in place of 0.95; dropped),-238.0,-65233.0,-29.0 (FF),0,not run,22787 (die),uncommitted trial on 8d06a97,2026-12-25
aligner_clock_pin_heads,llrc_aligner,global route (clock pin in the middle of the south edge and a head buffer for each channel's registers; HB ladder at the page inputs),-87.0,-23061.6,-39.2 (FF),0,not run,22787 (die),uncommitted trial on 8d06a97,2026-12-25
aligner_hold_slvt,llrc_aligner,global route (as above with BUFx2 SLVT hold delay at every read-buffer input and a 3 ps margin),-40.7,-6868.4,-2.3 (FF),0,not run,22787 (die),uncommitted trial on 8d06a97,2026-12-25
aligner_read_buffer_windows,llrc_aligner,final (shorter tree and BUFx2 SLVT hold delay at the read-buffer inputs; ECO stage of 39a8505),-29.4,-3510.8,-7.8 (SS),0,0,22787 (die),39a8505,2026-12-25
top_on_new_aligner,llrc,global route (on the aligner above and the slice of 346eb7d; flat read-buffer crossing: page data +41.1 ps setup at SS and +2.6 ps hold at FF),-3.4,-3.4,-5.9 (FF),273,not run,103693 (L die),87828af,2026-12-25
make_signoff,llrc_slice,ECO stage of make signoff at 8d06a97 (run stopped; no sign-off),6.5,0.0,9.1 (FF),0,0,11672 (die),8d06a97,2026-12-25
make_signoff,llrc_aligner,ECO stage of make signoff at 8d06a97; finish stopped on 18 nets without wires,-60.4,-5421.6,-36.0 (FF),0,0,22787 (die),8d06a97,2026-12-25
aligner_page_lead_40,llrc_aligner,tree (page gate lead 40 ps in place of 45: the same tree and report as with 45; dropped),-58.1,-192.3,-47.8 (FF),not run,not run,22774 (die),uncommitted trial on c6d67bf,2026-12-25
make_signoff,llrc_slice,sign-off of make signoff at f159a55 (SIGNOFF PASS),5.9,0.0,9.1 (FF),0,0,11672 (die),f159a55,2026-12-26
make_signoff,llrc_aligner,sign-off of make signoff at f159a55 (ECO stage with the read-buffer window fit; one round; SIGNOFF FAIL on a stale pending row and OPEN on slack),-14.6,-397.8,-9.1 (TT),0,0,22774 (die),f159a55,2026-12-26
aligner_eco_three_rounds,llrc_aligner,ECO stage with three rounds on the route of 39a8505 (by hand; own timing as sign-off times; no sign-off run),-6.9,-94.5,-1.7 (FF),0,0,22774 (die),f159a55 with the settings of 2dd2762,2026-12-26
make_signoff,llrc,ECO stage of make signoff at f159a55 (two rounds; 433 slew and 9 capacitance violations in the stage's own count; sign-off not reached at the record),-0.7,-0.7,9.6 (FF),not read,2 (router),103693 (L die),f159a55,2026-12-26
make_signoff,llrc_slice,sign-off of make signoff at 8d773f8 (SIGNOFF PASS),5.9,0.0,9.1 (FF),0,0,11672 (die),8d773f8,2026-12-26
make_signoff,llrc_aligner,sign-off of make signoff at 8d773f8 (three ECO rounds; SIGNOFF OPEN on slack),-6.9,-94.5,-2.3 (TT),0,0,22774 (die),8d773f8,2026-12-26
make_signoff,llrc,sign-off of make signoff at 8d773f8 read before its verdict (slack met; electrical on the views' pin limits: 431 slew and 10 capacitance misses; one M2 spacing violation),4.9,0.0,5.4 (FF),not read,1 (M2 spacing),103693 (L die),8d773f8,2026-12-26
make_signoff,llrc,sign-off of make signoff at a5594e2 on the layout of 8d773f8 (SIGNOFF OPEN: routing one M2 spacing violation; electrical 431 slew and 10 capacitance misses on the views' pin limits; levels),4.9,0.0,5.4 (FF),not read,1 (M2 spacing),103693 (L die),a5594e2 (layout of 8d773f8),2026-12-26
make_signoff,llrc flat,own flat_timing of make signoff at a5594e2 on the netlists and SPEF of the levels of 8d773f8 (FAIL on 8 budget and 50 pin slew misses),0.1,0.0,7.9 (FF),not applicable,not applicable,103693 (L die),a5594e2 (layouts of 8d773f8),2026-12-26
