name,figure,value
llrc,bench_cycles_per_codeword,256
llrc,bench_decoder_allowance,238
llrc,bench_update_loop_cycles,10
llrc,cell_area_um2,2569.01
llrc,core_area_um2,102289
llrc,die_area_um2,103693
llrc,excepted_endpoints,16
llrc,exceptions,2
llrc,hold_slack_ns,0.005439
llrc,period_ns,0.8888
llrc,power_mw,169.928
llrc,setup_slack_ns,0.004942
llrc,synth_cells,7730
llrc,timed_endpoints,22542
llrc,wire_length_um,261930
llrc_aligner,bench_cycles_per_codeword,256
llrc_aligner,bench_decoder_allowance,238
llrc_aligner,bench_update_loop_cycles,10
llrc_aligner,cell_area_um2,4113.6
llrc_aligner,core_area_um2,21451.3
llrc_aligner,die_area_um2,22774
llrc_aligner,excepted_endpoints,0
llrc_aligner,exceptions,1
llrc_aligner,hold_slack_ns,-0.002298
llrc_aligner,period_ns,0.8888
llrc_aligner,power_mw,77.2041
llrc_aligner,setup_slack_ns,-0.006902
llrc_aligner,synth_cells,21941
llrc_aligner,timed_endpoints,23927
llrc_aligner,wire_length_um,219533
llrc_slice,bench_cycles_per_codeword,256
llrc_slice,bench_decoder_allowance,238
llrc_slice,bench_update_loop_cycles,10
llrc_slice,cell_area_um2,3345.8
llrc_slice,core_area_um2,10735.5
llrc_slice,die_area_um2,11671.9
llrc_slice,excepted_endpoints,0
llrc_slice,exceptions,1
llrc_slice,hold_slack_ns,0.00907
llrc_slice,period_ns,0.8888
llrc_slice,power_mw,20.114
llrc_slice,setup_slack_ns,0.005902
llrc_slice,synth_cells,20027
llrc_slice,timed_endpoints,19928
llrc_slice,wire_length_um,171908
