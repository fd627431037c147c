name,figure,value
llrc,cell_area_um2,2284.61
llrc,core_area_um2,102289
llrc,die_area_um2,103693
llrc,hold_slack_ns,-0.037754
llrc,period_ns,0.8888
llrc,setup_slack_ns,-0.139802
llrc,synth_cells,7891
llrc_aligner,cell_area_um2,4185.04
llrc_aligner,core_area_um2,21463.6
llrc_aligner,die_area_um2,22786.8
llrc_aligner,hold_slack_ns,-0.051451
llrc_aligner,period_ns,0.8888
llrc_aligner,power_mw,77.6995
llrc_aligner,setup_slack_ns,-0.105008
llrc_aligner,synth_cells,22056
llrc_aligner,wire_length_um,303282
llrc_slice,bench_cycles_per_codeword,256
llrc_slice,bench_decoder_allowance,238
llrc_slice,bench_update_loop_cycles,10
llrc_slice,cell_area_um2,3363.4
llrc_slice,core_area_um2,10756.5
llrc_slice,die_area_um2,11693.6
llrc_slice,excepted_endpoints,0
llrc_slice,exceptions,2
llrc_slice,hold_slack_ns,0.004048
llrc_slice,period_ns,0.8888
llrc_slice,power_mw,20.0981
llrc_slice,setup_slack_ns,0.011921
llrc_slice,synth_cells,20087
llrc_slice,timed_endpoints,16142
llrc_slice,wire_length_um,167084
