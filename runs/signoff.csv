name,figure,value
berneray_mme,bench_epoch_cycles,49205
berneray_mme,bench_latency_cycles,1077
berneray_mme,cell_area_um2,962169
berneray_mme,core_area_um2,2.22272e+06
berneray_mme,die_area_um2,2.35406e+06
berneray_mme,excepted_endpoints,12
berneray_mme,exceptions,8
berneray_mme,hold_slack_ns,0.044449
berneray_mme,max_delays_ns,21.9
berneray_mme,period_ns,7.3
berneray_mme,power_mw,71.3087
berneray_mme,setup_slack_ns,0.089314
berneray_mme,synth_cells,55513
berneray_mme,timed_endpoints,26036
berneray_mme,wire_length_um,2.70128e+06
berneray_mme_eco,bench_epoch_cycles,49205
berneray_mme_eco,bench_latency_cycles,1077
berneray_mme_eco,cell_area_um2,963417
berneray_mme_eco,core_area_um2,2.22272e+06
berneray_mme_eco,die_area_um2,2.35406e+06
berneray_mme_eco,excepted_endpoints,12
berneray_mme_eco,exceptions,8
berneray_mme_eco,hold_slack_ns,0.045854
berneray_mme_eco,max_delays_ns,21.9
berneray_mme_eco,period_ns,7.3
berneray_mme_eco,power_mw,71.316
berneray_mme_eco,setup_slack_ns,0.096192
berneray_mme_eco,synth_cells,55685
berneray_mme_eco,timed_endpoints,26036
berneray_mme_eco,wire_length_um,2.70697e+06
