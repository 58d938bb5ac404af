run,lanes,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,std_cell_area_um2,std_cells,commit,record
placed_lanes2_rebuffer,2,place,-5.891,-1067.1,0.043,not run,not run,1054827,76096,before ac3cfc7 (flow not committed),placed_lanes2_rebuffer.rst
placed_lanes1_flat,1,place,-1.306,-39.0,-0.382,not run,not run,702421,48250,ac3cfc7 with RTL working tree,placed_lanes1_hierarchical.rst
placed_lanes1_flat_rtl,1,place,-1.291,-43.3,-0.562,not run,not run,682243,46158,ac3cfc7 with RTL working tree,placed_lanes1_hierarchical.rst
placed_lanes1_abc5,1,place,-1.068,-25.0,-0.427,not run,not run,687930,46532,7737e73 with flow working tree,placed_lanes1_hierarchical.rst
placed_lanes1_hierarchical,1,place,0.010,0.0,-0.353,not run,not run,775144,57974,7737e73 with flow working tree,placed_lanes1_hierarchical.rst
placed_lanes1_hierarchical_rtl1904,1,place,-0.062,-0.062,-0.362,not run,not run,775877,58249,348ced9 with RTL working tree,placed_lanes1_hierarchical.rst
placed_lanes1_scan_buffers,1,place,0.017,0.0,not kept,not run,not run,not kept,not kept,1a9cbe8 with RTL working tree,placed_lanes1_hierarchical.rst
placed_lanes1_rtl_f736cff,1,place,-0.056,-0.118,-0.405,not run,not run,776035,57916,1a9cbe8 flow with f736cff and RTL working tree,placed_lanes1_hierarchical.rst
placed_lanes1_flow_1f5eca2,1,place,-0.070,-0.073,-0.574,not run,not run,776380,57746,1f5eca2 flow with f8f46ec and RTL working tree,placed_lanes1_hierarchical.rst
ci_a1ab234,1,place,-0.070,-0.073,-0.574,not run,not run,618357,47087,a1ab234 clean clone (.ci/run),placed_lanes1_hierarchical.rst
cts_first,1,cts,0.003,0.0,0.050,not run,not run,not kept,not kept,638348b and later flow working tree,clock_tree_first.rst
grt_no_repair,1,grt,-6.47,-929.05,not kept,47,not run,not kept,not kept,e15402b,global_route_first.rst
grt_repaired,1,grt,-3.70,-461.26,-0.83,87,not run,not kept,not kept,d54317f,global_route_first.rst
route_antenna_repair,1,route,not kept,not kept,not kept,87,195 (stopped),not kept,not kept,d54317f,route_first.rst
signoff_first,1,final,-5.806,-1459,-1.457,87 (global),0,878376,61053,171b96e,signoff_first.rst
replay_a426f10,1,final,-5.806,-1459,-1.457,87 (global),0,878376,61053,a426f10 clean clone (make signoff FLOW_CORES=6),signoff_first.rst
pair_region,1,grt,-4.02,-1965.6,not kept,574,not run,not kept,not kept,working tree (region reverted),pair_region.rst
grt_second,1,grt,-2.55,-410.9,-0.40,94,not run,not kept,not kept,b159c6b flow,second_run.rst
antenna_grt_route,1,route,not kept,not kept,not kept,94,470 (stopped),not kept,not kept,working tree (GRT_ANTENNAS=1),antenna_trial.rst
routed_repair_trial,1,route,-3.37 (estimate),-325 (estimate),not kept,not run,137 (stopped),not kept,not kept,working tree on signoff_first database,routed_repair_trial.rst
antenna_grt_diodes,1,route,-2.41 (grt),-306.8 (grt),-0.58 (grt),94,1449 (stopped),not kept,not kept,working tree (diode-only repair in a scratch copy),antenna_trial.rst
signoff_second,1,final,-5.200,-1709.8,-0.552,94 (global),0,886447,61577,b159c6b flow (CTS to GRT by make; detailed route in a scratch folder at 6 threads),second_run.rst
gate_driver_legal_first,1,grt,-3.33,-545.6,-0.53,not kept,not run,not kept,not kept,working tree (scratch copy of clock_tree.tcl),second_run.rst
routed_repair_second,1,route,-3.44 (estimate),-274 (estimate),not kept,not run,345 (stopped),not kept,not kept,c47778f flow on signoff_second route,second_run.rst
floorplan_pairs,1,place,-0.095,-0.363,-0.436,not run,not run,769563,57079,"a9df718 floorplan and placement with the RTL, clock tree and routing of 77d1b51 (scratch copy)",floorplan_trials.rst
floorplan_pairs,1,grt,-1.64,-319.5,-0.24,130,not run,not kept,not kept,"a9df718 floorplan and placement with the RTL, clock tree and routing of 77d1b51 (scratch copy)",floorplan_trials.rst
floorplan_gates,1,grt,-0.82,-25.6,-0.03,0,not run,not kept,not kept,a9df718 flow with 77d1b51 RTL (scratch copy),floorplan_trials.rst
clean_75698cd,1,place,-0.123,-1.309,-0.743,not run,not run,822096,58276,75698cd clean clone (stopped in global route),floorplan_trials.rst
floorplan_gates,1,route,not run,not run,not run,0,300 (stopped after 10 passes),not kept,not kept,a9df718 flow with 77d1b51 RTL (scratch copy),floorplan_trials.rst
signoff_third,1,final,-1.715,-323,-0.105,0 (global),2732 DRC markers; 23 router violations,934320,61473,562f033 clean clone (make signoff),third_run.rst
views_pairs,1,views,not run,not run,not run,not run,not run,not run,not run,15d0b5f views on the floorplan_pairs databases (placement parasitics),third_run.rst
views_third,1,views,not run,not run,not run,not run,not run,not run,not run,15d0b5f views on the signoff_third database (make views-files views-check views-check-fault),third_run.rst
signoff_fourth,1,final,-0.762,-15.4,-0.274,0 (global),0,925845,61089,cd35054 clean clone (make signoff),fourth_run.rst
eco_first,1,eco,-0.41 (flow's extraction),-0.75,-0.23,not run,stopped (RSZ-0074),not kept,not kept,signoff_fourth database with cd35054 flow (scratch copy),routed_repair_trial.rst
eco_second,1,eco,+0.07 (flow's extraction; -0.41 before),0.00,+0.05,not run,0 after 9 passes,not kept,not kept,signoff_fourth database with cd35054 flow and sizing-only setup repair (scratch copy),routed_repair_trial.rst
antenna_pairs,1,route,not run,not run,not run,0 (global),653 after 8 passes (stopped),not kept,not kept,signoff_fourth global route with diode-only antenna repair (scratch copy),antenna_trial.rst
fifth_a,1,route,-0.27,-1.37,-0.16,0 (global),167 after 11 passes (stopped),not kept,not kept,7d17e2e clean clone (make signoff; stopped in detailed route),fifth_run.rst
fifth_b,1,route,-0.50,-2.88,-0.06,0 (global),6497 after 2 passes (stopped),not kept,not kept,9a5c2fe clean clone (make signoff; stopped in detailed route),fifth_run.rst
fifth_c,1,final,+0.099,0,+0.050,0 (global),9476 min-area and 9 spacing (patches dropped by the repair's extraction); 4 DRC markers,959792,63460,c2b3605 clean clone (make signoff),fifth_run.rst
fifth_d,1,route,-0.19,-0.63,-0.03,0 (global),0 after 34 passes; stopped in the routed repair,not kept,not kept,eef8d90 clean clone (make signoff; stopped),fifth_run.rst
signoff_fifth,1,final,+0.111,0,+0.049,0 (global),0,966549,63506,c2b3605 clean clone (make signoff) then 4581a62 in the same clone (make signoff redid the routed repair onward),fifth_run.rst
views_fifth,1,views,not run,not run,not run,not run,not run,not run,not run,71b508b make views views-check views-check-fault on the signoff_fifth database,fifth_run.rst
release_check,1,signoff,+0.111,0,+0.047,not run,0,966549,63506,signoff --release on the signoff_fifth database in its clone at 71b508b (SIGNOFF FAIL: antenna electrical record),fifth_run.rst
antenna_routed_round,1,route,not run,not run,not run,not run,172 router violations after 12 passes; stopped,not kept,not kept,signoff_fifth database (diodes by script at 188 gates; trial),antenna_trial.rst
skew_probe,1,final,-0.04 before / +0.12 after (single slow corner),0,+0.10 before / +0.01 after,not run,not run,not kept,not kept,signoff_fifth final database (flow/eco_skew.tcl without reroute; trial),sixth_run.rst
sixth_a,1,route,+0.116 (routed repair's view before its reroute),0,+0.050,0 (global),0 after 26 passes; antenna round stalled at 118; stopped,not kept,not kept,540442d clean clone (make signoff; stopped in the routed repair),sixth_run.rst
sixth_b,1,final,-1.123,-431.5,+0.011,0 (global),0,973438,64565,540442d clean clone then 213f48a in the same clone (make signoff redid the routed repair onward; skew trim on),sixth_run.rst
sixth_c,1,final,-0.386,-74.77,+0.006,0 (global),0,972121,64444,843c390 in a copy of sixth_b's build (make signoff redid the routed repair onward; 900 antenna diodes),sixth_run.rst
sixth_d,1,route,-2.02 (routed repair's view after its reroute),-160.4,+0.04,0 (global),0 after 10 passes,not kept,not kept,843c390 with a scratch change of flow/routed_eco.tcl and flow/eco_antennas.tcl in a copy of sixth_b's build (trial; sign-off stopped),sixth_run.rst
signoff_sixth,1,final,+0.058,0,+0.040,0 (global),0,967222,63544,f16a538 in a copy of sixth_b's build (make signoff redid the routed repair onward; stopped in the own checks) then 396fde1 in the same clone (make signoff reused every stage: own checks and sign-off; SIGNOFF OPEN: antenna electrical),sixth_run.rst
elec_unit,1,route,not run,not run,not run,not run,not run,not kept,not kept,signoff_sixth routed repair database (flow/eco_electrical.tcl and legalization without reroute; trial),seventh_run.rst
seventh_a,1,final,+0.103,0,+0.038,0 (global),0,967347,63551,d36a3a4 in a copy of signoff_sixth's build (make signoff redid the routed repair onward; SIGNOFF FAIL: electrical passes but its pending row was stale; antenna open),seventh_run.rst
signoff_seventh,1,final,+0.103,0,+0.038,0 (global),0,967347,63551,d36a3a4 clean clone (make signoff; SIGNOFF FAIL: electrical passes but its pending row was stale; antenna open),seventh_run.rst
views_seventh,1,views,not run,not run,not run,not run,not run,not run,not run,d36a3a4 make views views-check views-check-fault on the signoff_seventh database in its clone,seventh_run.rst
antenna_grt_obstructed,1,route,-0.33 (global route view after the repair),-5.40,-0.06,0 (global),441 after 10 passes; stopped,not kept,not kept,7576f5e GRT_ANTENNAS=1 in a copy of signoff_seventh's build up to the clock tree (trial),antenna_trial.rst
release_signoff,1,final,+0.103,0,+0.038,0 (global),0,967347,63551,f4520cd clean clone under the project's parent folder with build linked to signoff_seventh's (make signoff reused every stage; SIGNOFF OPEN: antenna),seventh_run.rst
release_1_0,1,signoff,+0.103,0,+0.038,not run,0,967347,63551,f4520cd signoff --release on the signoff_seventh database (SIGNOFF FAIL: antenna),seventh_run.rst
views_release,1,views,not run,not run,not run,not run,not run,not run,not run,f4520cd make views views-check views-check-fault on the signoff_seventh database,seventh_run.rst
antenna_grt_diodes_obstructed,1,route,-0.49 (global route view after the repair),-5.39,-0.05,0 (global),859 after 8 passes; stopped,not kept,not kept,ff19ed4 GRT_ANTENNAS=1 with a scratch change of flow/grt_antennas.tcl (-diode_only) in a copy of signoff_seventh's build up to the clock tree (trial),antenna_trial.rst
antenna_diagnose,1,signoff,not run,not run,not run,not run,not run,not run,not run,scripts/antenna_diagnose.py on signoff_seventh's final database and antenna report (180 nets and 219 pins by class),antenna_ports.rst
antenna_ports_a,1,eco,-0.10 (global route view),-0.14,-0.06,0 (global),first route 0 after 35 passes; routed repair's reroute 215 after 11 passes; stopped,not kept,not kept,7932e77 in a copy of signoff_seventh's build from synthesis (6 threads; 31 antenna nets on the first detailed route),antenna_ports.rst
antenna_ports_b,1,grt,-0.79 (global route view),-14.52,-0.20,0 (global),not run,not kept,not kept,7932e77 with GRT_DIODE_NET_RATIO=600 (5 threads); stopped at global route,antenna_ports.rst
antenna_ports_c,1,grt,-2.04 (global route view),-119.53,-0.21,0 (global),not run,not kept,not kept,c9bbbda on antenna_ports_a's clock tree (5 threads); stopped at global route,antenna_ports.rst
antenna_ports_d,1,grt,-1.56 (global route view),-6.44,-0.04,0 (global),not run,not kept,not kept,2d9ea4b (5 threads; placement differs from the 6-thread runs); stopped at global route,antenna_ports.rst
antenna_ports_e,1,route,-0.36 (global route view),-2.00,-0.02,0 (global),1 marker from pass 11 to pass 35; stopped,not kept,not kept,2d9ea4b (6 threads),antenna_ports.rst
antenna_ports_f,1,signoff,-0.592,-15.11,+0.036,0 (global),0,958105,64378,1b97fc4 on antenna_ports_e's clock tree (6 threads); sign-off SIGNOFF FAIL on slack and clock pin slew (289 ps); no antenna net,antenna_ports.rst
views_pessimistic,1,views,not run,not run,not run,not run,not run,not run,not run,6aaf42e views and checks (late and early models and slow and fast SPEF) on signoff_seventh's database,antenna_ports.rst
release_1_1_signoff,1,final,+0.103,0,+0.038,0 (global),0,967347,63551,82d19cd clean clone under the project's parent folder with build linked to signoff_seventh's (make signoff reused every stage; SIGNOFF OPEN: antenna; clock report fails on skew),antenna_ports.rst
release_1_1,1,signoff,+0.103,0,+0.038,not run,0,967347,63551,82d19cd signoff --release on the signoff_seventh database (SIGNOFF FAIL: antenna),antenna_ports.rst
views_release_1_1,1,views,not run,not run,not run,not run,not run,not run,not run,82d19cd make views views-check views-check-fault on the signoff_seventh database (every check and planted fault passes),antenna_ports.rst
views_sdc,1,views,+0.103 (SDC views in plain OpenSTA),not run,+0.038,not run,not run,not run,not run,0148d67 and the SDC view changes: make views views-check views-check-fault on the signoff_seventh database at 3 threads (every check and planted fault passes; SDC views read without the helper),sdc_view.rst
long_nets_a,1,grt,-0.496,-100.87,-0.033,0,not run,not run,69220,1a426a3 (5 threads to the clock tree and 4 at global route): repeaters every 160 um and end protection at placement; 128 antenna nets (130 pins) on the guides; stopped at global route,antenna_causes.rst
long_nets_b,1,grt,-0.972,-16.44,-0.297,0,not run,not run,69233,02dbb86 (2 threads): ends judged after legalization; 81 antenna nets (82 pins) on the guides; stopped at global route,antenna_causes.rst
track_grid_a,1,grt,-0.520,-8.91,-0.230,0,not run,not run,63621,c7da938 (5 threads): TopMetal1 on the 3.28 um pitch with the diode flow of 1b97fc4 and no hold-back; 1 antenna net on the guides,antenna_causes.rst
release_1_2_a,1,route,-0.30 (global route),-0.84,-0.06,0,about 200 after 11 passes (stopped),not run,not run,73e63a9 make signoff from a clean clone with an empty build (7 threads): detailed route stalled at Metal4 and Metal5 shorts with the supply over the BOC kernel memory; stopped,antenna_causes.rst
release_1_2_b,1,signoff,-0.805,-126.5,+0.025,0 (global),0,969180,not run,c7da938 make signoff from a clean clone with an empty build (7 threads; resumed from its detailed route after a stop in the routed repair): SIGNOFF FAIL on antenna (pending row with nothing left to cover: no antenna net) slack and record,antenna_causes.rst
release_1_2_c,1,signoff,-0.224,-2.249,+0.038,0 (global),0,982820,not run,b380499 make signoff from a clean clone with an empty build (7 threads): SIGNOFF FAIL on slack electrical and record; open antenna (158 nets),antenna_causes.rst
eco_fanout_b,1,signoff,-0.021,-0.021,+0.041,0 (global),0,968443,64797,5eb7025 routed repair onward on a copy of release_1_2_b's build (7 threads): no fanout violation for diodes; SIGNOFF FAIL on antenna (pending row with nothing left to cover: no antenna net) and slack,antenna_causes.rst
eco_setup_b,1,signoff,+0.070,0,+0.050,0 (global),0,968480,64798,5eb7025 with the setup rounds of 87309bc in a scratch clone routed repair onward on a copy of release_1_2_b's build (7 threads): SIGNOFF FAIL on antenna only (pending row with nothing left to cover: no antenna net),antenna_causes.rst
release_1_2_d,1,signoff,+0.134,0,+0.006,0 (global),0,955866,63940,5eb7025 make signoff from a clean clone with an empty build (7 threads): SIGNOFF FAIL on antenna (pending row with nothing left to cover: no antenna net) electrical (2 capacitance pins the routed repair could not find by name) and record (power 72.68 mW),antenna_causes.rst
release_1_2_d_eco,1,signoff,+0.110,0,+0.008,0 (global),0,955857,63937,0811ee2 routed repair onward in release_1_2_d's clone (earlier stage hashes unchanged; 7 threads): SIGNOFF PASS (30 passed),antenna_causes.rst
release_1_2,1,signoff,+0.110,0,+0.008,0 (global),0,955857,63937,0811ee2 make signoff from a clean clone with an empty build and HOME (7 threads; 1 h 49 min): SIGNOFF PASS (30 passed); own clock report fails on register skew 0.425 ns (pending),antenna_causes.rst
views_release_1_2,1,views,+0.110,0,+0.008,not run,not run,955857,63937,0811ee2 make views views-check views-check-fault in release_1_2's checkout (44.5 min): 22 views; every check and planted fault passes,antenna_causes.rst
rebuild_1_2,1,signoff,+0.159,0,+0.051,0 (global),0,962880,not recorded,1ca049b make signoff from a clean checkout in another folder with an empty build and HOME (7 threads; 2 h 31 min; build folder not kept here): SIGNOFF FAIL on electrical (u_table_port/access_table[0] Q 304.1 fF against 300); another placement than release_1_2 (memories taken in handle order),release_1_3.rst
last_rounds_a,1,eco,+0.111,0,+0.004,not run,not run,not recorded,not recorded,25e1bcf's last rounds (d391919 form) on release_1_2's 5_3_fillcell.odb at 4 threads with a 20% margin for the trial: first last round sized 12 drivers and put 11 buffers; its reroute 1350 to 0 violations in four passes; stopped in the second round,release_1_3.rst
views_parallel,1,views,+0.110,0,+0.008,not run,not run,955857,63937,d391919's mk/views.mk: make -j3 views views-check views-check-fault VIEWS_THREADS=2 on release_1_2's database (20.4 min): 22 views equal to views_release_1_2's (SPEF but for the date line); every check and fault passes; a second run remade no view,release_1_3.rst
repeat_a,1,signoff,+0.108,0,+0.023,0 (global),9467 routing; 6 M2.b,949468,63729,d391919 make signoff from a clean clone in /work/r13a with an empty build and HOME (7 threads; 2 h 13 min; side by side with repeat_b): SIGNOFF FAIL on routing (9452 minimum-area and 15 Metal2 spacing: patches dropped by the last extraction) drc (6 M2.b) and record (power 68.571 mW),release_1_3.rst
repeat_b,1,signoff,+0.108,0,+0.023,0 (global),9467 routing; 6 M2.b,949468,63729,d391919 as repeat_a from /work/release-1.3-second-checkout (2 h 12 min): every one of 107 compared items equal to repeat_a's,release_1_3.rst
release_1_3_a,1,signoff,+0.108,0,+0.023,0 (global),0,949468,63729,26d0684 make signoff from a clean clone in /work/rel13a with an empty build and HOME (7 threads; 2 h 9 min; side by side with release_1_3_b): SIGNOFF PASS (30 passed); own clock report fails on register skew 0.536 ns and Gram memory clock lead 0.773 ns and one clock net across the Gram memory (pending),release_1_3.rst
release_1_3_b,1,signoff,+0.108,0,+0.023,0 (global),0,949468,63729,26d0684 as release_1_3_a from /work/release-1.3-b-second-checkout (2 h 10 min): SIGNOFF PASS (30 passed); every one of 107 compared items equal to release_1_3_a's,release_1_3.rst
views_release_1_3,1,views,+0.108,0,+0.023,not run,not run,949468,63729,26d0684 make -j3 views views-check views-check-fault VIEWS_THREADS=2 in release_1_3_a's checkout (24.5 min beside its sign-off): 22 views; LEF and pin order and six Liberty pairs and parasitics and both SDC checks pass; each of five planted faults caught; pin file equals runs/berneray_mme.pins,release_1_3.rst
measure_1_3,1,cts and signoff,+0.108,0,+0.023,not run,not run,949468,63729,release_1_3_a's databases: make clock-branches on 4_1_cts.odb (placement parasitics) and on 6_final.odb (sign-off slow extraction) and make hold-classes on 6_final.odb: branches from 2.128 to 2.627 ns routed; 1002 delay cells (447 at memory pins),release_1_4.rst
clock_trial_a,1,grt,-0.122,-0.24,-0.053,0 (global),not run,not recorded,65128 at global route,a2deab7 flow before its last changes (register root chain from the clk pin towards clkbuf_0_clk; dummy loads kept) from a clean clone with an empty build: clock tree skew 0.710 ns and 778 hold buffers; skew 0.664 ns on the global routes,release_1_4.rst
clock_trial_b,1,signoff,+0.089,0,+0.044,0 (global),0,962169,64394,flow of 5453dbe without its disabled global-route trim step (register root chain beside the clk pin; no dummy loads; drivers moved) from clock_trial_a's placed database: SIGNOFF FAIL on record only (power 71.31 against 68.57 mW); own clock report skew 0.406 ns; leads 1.018 to 1.115 ns; no clock net across a memory; 713 delay cells,release_1_4.rst
clock_trial_c,1,cts,not run,not run,not run,not run,not run,not run,not run,clock_trial_b with clock_tree_synthesis -balance_levels: clock tree report equal to clock_trial_b's line by line; stopped after the clock tree,release_1_4.rst
skew_grt_a,1,grt,not run,not run,not run,not run,not run,not run,not run,clock_trial_b with a skew trim on the first global route (goal 0.25 ns): 3048 buffers and a spread of 1.150 ns; stopped on EST-0104 in the repair,release_1_4.rst
skew_grt_b,1,grt,not run,not run,not run,not run,not run,not run,not run,clock_trial_b with the trim after the second global route: 436 buffers and 0.347 ns between leaf nets; stopped on EST-0104 in the hold repair,release_1_4.rst
skew_grt_c,1,grt,-0.048,-0.05,-0.009,0 (global),not run,not recorded,65728 at global route,4d47beb with GRT_SKEW_GOAL=0.25 from clock_trial_b's clock tree: 1499 buffers; skew 0.473 ns on the global routes against 0.440 ns without; leads 1.397 to 1.508 ns; not taken to a full run,release_1_4.rst
skew_eco_a,1,signoff,+0.085,0,+0.030,0 (global),0,963216,64459,clock_trial_b's routed database with make signoff ECO_SKEW_GOAL=0.38 (routed repair onward): eco_skew put 4 buffers on one chain; own clock report PASS (clk skew 0.329 ns) and every own check exits 0; SIGNOFF FAIL on record only (power 71.35 against 68.57 mW); 773 delay cells,release_1_4.rst
release_1_4_a,1,signoff,+0.089,0,+0.044,0 (global),0,962169,64394,5453dbe make signoff from a clean clone in /work/rel14a with an empty build and HOME (7 threads; side by side with release_1_4_b): SIGNOFF FAIL on record only (power 71.31 against release 1.3's 68.57 mW); every figure equal to clock_trial_b's; own clock report fails on clk skew 0.406 ns (pending); moved to 41c9ccc (recorded figures) make signoff reran own checks and sign-off: SIGNOFF PASS (30 passed) in 20 min; release run SIGNOFF PASS (30 passed) in 16.3 min,release_1_4.rst
release_1_4_b,1,signoff,+0.089,0,+0.044,0 (global),0,962169,64394,5453dbe as release_1_4_a from /work/release-1.4-b-second-checkout: SIGNOFF FAIL on record only; every figure equal to release_1_4_a's; at 41c9ccc SIGNOFF PASS (30 passed); make compare-builds 109 of 109 items equal,release_1_4.rst
views_release_1_4,1,views,+0.089,0,+0.044,not run,not run,962169,64394,5453dbe make -j3 views views-check views-check-fault VIEWS_THREADS=2 in release_1_4_a's checkout (24.5 min beside its sign-off): 22 views; LEF and pin order and six Liberty pairs and parasitics and both SDC checks pass; each planted fault caught; pin file equals runs/berneray_mme.pins,release_1_4.rst
rebuild_1_4_c,1,signoff,+0.089,0,+0.044,0 (global),0,962169,64394,265563c stage inputs (equal through a80c1df) make final in the working checkout at 7 threads beside other runs; signoff run berneray_mme.toml: SIGNOFF PASS (30 passed) in 22.5 min with all 15 recorded figures equal to release_1_4_a's; make own-checks exits as release 1.4 (clock report 2 on clk skew 0.406 ns),table_read_eco.rst
eco_bench_a,1,bench,not run,not run,not run,not run,not run,not run,not run,make eco-bench at 265563c plus the testbench patch: lock design bench (14) coverage (100% lines and branches) mutants (30 of 30 and 20 of 20) pass; faults failed on a misnamed item (bench:test=table_resets),table_read_eco.rst
eco_fault_a,1,bench,not run,not run,not run,not run,not run,not run,not run,signoff run berneray_mme_eco.toml --only bench faults with the item bench:run/test=table_resets: bench 14 of 14 and the planted frozen RTL fault caught (18 of 342 trials OKAY with data 0),table_read_eco.rst
eco_rehearsal_a,1,eco,not run,not run,not run,not run,not run,not run,not run,eco/table_read_hold.tcl with an extraction ahead of the edit on rebuild_1_4_c's 5_3_fillcell.odb (4 threads): detailed route stopped with DRT-1010 on 30 wires at ports and memory pin rows,table_read_eco.rst
eco_rehearsal_b,1,eco,not recorded,not recorded,not recorded,0 (global),0,not recorded,not recorded,as eco_rehearsal_a without the extraction ahead of the edit: 73 cells added; route 1632 then 0 violations after 5 passes; judgement found the routed repair's misses not yet repaired (82 slew pins and 13 antenna nets); clk_regs_root kept 1101 um,table_read_eco.rst
patched_rtl_a,1,route,not recorded,not recorded,not recorded,not recorded,not run,not recorded,not recorded,make final of the patched RTL (FLOW_WORK=build/flow-patched) at 7 threads and low priority as a fallback; stopped in its detailed route once eco_rehearsal_b routed clean,table_read_eco.rst
table_read_eco_a,1,eco,+0.095,not recorded,-0.220,0 (global),0,not recorded,not recorded,make eco-final on rebuild_1_4_c's 6_final.odb at 7 threads: 73 cells added; route 1867 then 0 violations after 8 passes; extraction: hold -0.220 ns at a Gram memory A_DIN (clk_regs_root open: 314 against 1099 um); step stopped,table_read_eco.rst
table_read_eco_b,1,eco,+0.096,not recorded,+0.046,0 (global),0,not recorded,not recorded,as table_read_eco_a with the 1758 clock trunk nets (non-default rule) routed again from their guides (1960 nets): route 7004 then 0 violations after 5 passes; extraction with no miss; make clock-report PASS (clk skew 0.392 ns; memory leads 1.025 to 1.120 ns); final stage and sign-off not run,table_read_eco.rst
table_read_eco_c,1,eco,+0.096,not recorded,+0.046,0 (global),0,not recorded,not recorded,make eco-final at 02c51bb on rebuild_1_4_c's 6_final.odb at 7 threads: route 7004 then 0 violations after 5 passes; extraction with no miss; final stage written; own checks and sign-off stopped on new nets named as their cells (Verilog netlist and SPEF),table_read_eco.rst
table_read_eco_d,1,eco,+0.096,not recorded,+0.046,0 (global),0,963417,64467,make eco-final at 189c118 (new nets named apart from their cells) on the same start at 7 threads: route 7004 then 0 violations after 5 passes; extraction with no miss; the delivered layout,table_read_eco.rst
eco_own_b,1,signoff,not run,not run,not run,not run,not run,not run,not run,make eco-own-checks on table_read_eco_d: every own check exits 0; clock report PASS (clk skew 0.392 ns; s_axi_aclk 0.181 ns; memory leads 1.025 to 1.120 ns); 713 hold delay cells (least 3.148 ns); scan flush 8 of 8 chains of 743,table_read_eco.rst
eco_signoff_b,1,signoff,+0.096,0,+0.046,0 (global),0,963417,64467,signoff run berneray_mme_eco.toml --record on table_read_eco_d (189c118): SIGNOFF PASS (31 passed); frozen: 73 cells added and 0 removed resized or moved; 1633 nets rerouted; 71.316 mW,table_read_eco.rst
views_table_read_eco,1,views,not run,not run,not run,not run,not run,not run,not run,make -j3 views views-check views-check-fault on table_read_eco_d: all views made; every check passes and fails on its planted fault,table_read_eco.rst
eco_make_signoff_a,1,signoff,+0.096,0,+0.046,0 (global),0,963417,64467,make signoff at 7cc6056 in the working checkout on the builds of rebuild_1_4_c and table_read_eco_d (no stage rebuilt): SIGNOFF PASS berneray_mme (30 passed); eco-own-checks every exit 0; SIGNOFF PASS berneray_mme_eco (32 passed; record 17 of 17; goals 9 of 9); exit 0,table_read_eco.rst
eco_crossing_a,1,measure,not run,not run,not run,not run,not run,not run,not run,make crossing-margins on table_read_eco_d's 6_final.odb and 6_final.spef: least functional slack between clk and s_axi_aclk per corner; s_axi_aclk may lag by 0.118 ns and lead by 0.179 ns (fast),table_read_eco.rst
