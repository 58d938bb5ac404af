name,figure,value
berneray_mme,bench_epoch_cycles,49205
berneray_mme,bench_latency_cycles,1077
berneray_mme,cell_area_um2,925845
berneray_mme,core_area_um2,2.22272e+06
berneray_mme,die_area_um2,2.35406e+06
berneray_mme,excepted_endpoints,12
berneray_mme,exceptions,8
berneray_mme,hold_slack_ns,-0.273565
berneray_mme,max_delays_ns,21.9
berneray_mme,period_ns,7.3
berneray_mme,power_mw,65.2192
berneray_mme,setup_slack_ns,-0.76236
berneray_mme,synth_cells,55378
berneray_mme,timed_endpoints,25864
berneray_mme,wire_length_um,2.69109e+06
