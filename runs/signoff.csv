name,figure,value
similaun_tr,bench_carried_mbps,432
similaun_tr,cell_area_um2,948066
similaun_tr,core_area_um2,5.52993e+06
similaun_tr,die_area_um2,9.68454e+06
similaun_tr,excepted_endpoints,678
similaun_tr,exceptions,10
similaun_tr,hold_slack_ns,0.085831
similaun_tr,max_delays_ns,49.259
similaun_tr,multicycles,-1
similaun_tr,period_ns,9.259
similaun_tr,power_mw,105.748
similaun_tr,setup_slack_ns,0.074005
similaun_tr,synth_cells,40170
similaun_tr,timed_endpoints,39591
similaun_tr,wire_length_um,3.60325e+06
similaun_tr_eco,bench_carried_mbps,432
similaun_tr_eco,cell_area_um2,948066
similaun_tr_eco,core_area_um2,5.52993e+06
similaun_tr_eco,die_area_um2,9.68454e+06
similaun_tr_eco,excepted_endpoints,678
similaun_tr_eco,exceptions,10
similaun_tr_eco,hold_slack_ns,0.085831
similaun_tr_eco,max_delays_ns,49.259
similaun_tr_eco,multicycles,-1
similaun_tr_eco,period_ns,9.259
similaun_tr_eco,power_mw,106.204
similaun_tr_eco,setup_slack_ns,0.074005
similaun_tr_eco,synth_cells,40170
similaun_tr_eco,timed_endpoints,39591
similaun_tr_eco,wire_length_um,3.60325e+06
slice_engine,bench_decode_mcodes_per_s,108
slice_engine,cell_area_um2,408118
slice_engine,core_area_um2,1.35367e+06
slice_engine,die_area_um2,1.35367e+06
slice_engine,excepted_endpoints,0
slice_engine,exceptions,1
slice_engine,hold_slack_ns,0.092061
slice_engine,period_ns,9.259
slice_engine,power_mw,28.7392
slice_engine,setup_slack_ns,0.298437
slice_engine,synth_cells,21332
slice_engine,timed_endpoints,13660
slice_engine,wire_length_um,1.40793e+06
slice_engine_eco,bench_decode_mcodes_per_s,108
slice_engine_eco,cell_area_um2,411938
slice_engine_eco,core_area_um2,1.35367e+06
slice_engine_eco,die_area_um2,1.35367e+06
slice_engine_eco,excepted_endpoints,0
slice_engine_eco,exceptions,1
slice_engine_eco,hold_slack_ns,0.099888
slice_engine_eco,period_ns,9.259
slice_engine_eco,power_mw,28.967
slice_engine_eco,setup_slack_ns,0.164979
slice_engine_eco,synth_cells,21444
slice_engine_eco,timed_endpoints,13762
slice_engine_eco,wire_length_um,1.47709e+06
