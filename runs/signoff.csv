name,figure,value
berneray_mme,bench_epoch_cycles,49205
berneray_mme,bench_latency_cycles,1077
berneray_mme,cell_area_um2,949468
berneray_mme,core_area_um2,2.22272e+06
berneray_mme,die_area_um2,2.35406e+06
berneray_mme,excepted_endpoints,12
berneray_mme,exceptions,8
berneray_mme,hold_slack_ns,0.02265
berneray_mme,max_delays_ns,21.9
berneray_mme,period_ns,7.3
berneray_mme,power_mw,68.5708
berneray_mme,setup_slack_ns,0.107512
berneray_mme,synth_cells,55513
berneray_mme,timed_endpoints,26038
berneray_mme,wire_length_um,2.71426e+06
