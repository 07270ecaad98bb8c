name,figure,value
bsm_carrier,bench_cycles,6920
bsm_carrier,cell_area_um2,368907
bsm_carrier,core_area_um2,944940
bsm_carrier,die_area_um2,978470
bsm_carrier,excepted_endpoints,6028
bsm_carrier,exceptions,16
bsm_carrier,hold_slack_ns,0.020074
bsm_carrier,max_delays_ns,5
bsm_carrier,period_ns,7.518
bsm_carrier,power_mw,42.047
bsm_carrier,setup_slack_ns,0.317853
bsm_carrier,synth_cells,27042
bsm_carrier,timed_endpoints,19274
bsm_carrier,wire_length_um,1.12802e+06
bsm_carrier_eco1,bench_cycles,6920
bsm_carrier_eco1,cell_area_um2,368907
bsm_carrier_eco1,core_area_um2,944940
bsm_carrier_eco1,die_area_um2,978470
bsm_carrier_eco1,excepted_endpoints,6028
bsm_carrier_eco1,exceptions,16
bsm_carrier_eco1,hold_slack_ns,0.020324
bsm_carrier_eco1,max_delays_ns,5
bsm_carrier_eco1,period_ns,7.518
bsm_carrier_eco1,power_mw,42.1089
bsm_carrier_eco1,setup_slack_ns,0.317649
bsm_carrier_eco1,synth_cells,27118
bsm_carrier_eco1,timed_endpoints,19274
bsm_carrier_eco1,wire_length_um,1.14285e+06
bsm_carrier_eco2,bench_cycles,6920
bsm_carrier_eco2,cell_area_um2,358589
bsm_carrier_eco2,core_area_um2,944940
bsm_carrier_eco2,die_area_um2,978470
bsm_carrier_eco2,excepted_endpoints,6028
bsm_carrier_eco2,exceptions,16
bsm_carrier_eco2,hold_slack_ns,0.022596
bsm_carrier_eco2,max_delays_ns,5
bsm_carrier_eco2,period_ns,7.518
bsm_carrier_eco2,power_mw,43.7908
bsm_carrier_eco2,setup_slack_ns,0.234289
bsm_carrier_eco2,synth_cells,27118
bsm_carrier_eco2,timed_endpoints,19274
bsm_carrier_eco2,wire_length_um,1.14261e+06
bsm_carrier_rev2,bench_cycles,6920
bsm_carrier_rev2,cell_area_um2,347385
bsm_carrier_rev2,core_area_um2,944940
bsm_carrier_rev2,die_area_um2,978470
bsm_carrier_rev2,excepted_endpoints,6032
bsm_carrier_rev2,exceptions,15
bsm_carrier_rev2,hold_slack_ns,0.050981
bsm_carrier_rev2,max_delays_ns,5
bsm_carrier_rev2,period_ns,7.518
bsm_carrier_rev2,power_mw,36.8801
bsm_carrier_rev2,setup_slack_ns,0.254963
bsm_carrier_rev2,synth_cells,27118
bsm_carrier_rev2,timed_endpoints,20792
bsm_carrier_rev2,wire_length_um,1.1293e+06
bsm_top,bench_cycles,4313
bsm_top,bench_llrs_per_cycle,32
bsm_top,cell_area_um2,569433
bsm_top,core_area_um2,6.11086e+06
bsm_top,die_area_um2,6.28705e+06
bsm_top,excepted_endpoints,19800
bsm_top,exceptions,36
bsm_top,hold_slack_ns,0.03597
bsm_top,max_delays_ns,20.018
bsm_top,period_ns,7.518
bsm_top,power_mw,243.983
bsm_top,setup_slack_ns,0.159933
bsm_top,synth_cells,18752
bsm_top,timed_endpoints,59606
bsm_top,wire_length_um,2.48001e+06
bsm_top_eco1,bench_cycles,4313
bsm_top_eco1,bench_llrs_per_cycle,32
bsm_top_eco1,cell_area_um2,569433
bsm_top_eco1,core_area_um2,6.11086e+06
bsm_top_eco1,die_area_um2,6.28705e+06
bsm_top_eco1,excepted_endpoints,19800
bsm_top_eco1,exceptions,36
bsm_top_eco1,hold_slack_ns,0.03597
bsm_top_eco1,max_delays_ns,20.018
bsm_top_eco1,period_ns,7.518
bsm_top_eco1,power_mw,243.864
bsm_top_eco1,setup_slack_ns,0.159933
bsm_top_eco1,synth_cells,18752
bsm_top_eco1,timed_endpoints,59606
bsm_top_eco1,wire_length_um,2.48001e+06
bsm_top_eco2,bench_cycles,4313
bsm_top_eco2,bench_llrs_per_cycle,32
bsm_top_eco2,cell_area_um2,569433
bsm_top_eco2,core_area_um2,6.11086e+06
bsm_top_eco2,die_area_um2,6.28705e+06
bsm_top_eco2,excepted_endpoints,19800
bsm_top_eco2,exceptions,36
bsm_top_eco2,hold_slack_ns,0.03597
bsm_top_eco2,max_delays_ns,20.018
bsm_top_eco2,period_ns,7.518
bsm_top_eco2,power_mw,250.592
bsm_top_eco2,setup_slack_ns,0.159933
bsm_top_eco2,synth_cells,18752
bsm_top_eco2,timed_endpoints,59606
bsm_top_eco2,wire_length_um,2.48001e+06
bsm_top_rev2,bench_cycles,4313
bsm_top_rev2,bench_llrs_per_cycle,32
bsm_top_rev2,cell_area_um2,531714
bsm_top_rev2,core_area_um2,6.11086e+06
bsm_top_rev2,die_area_um2,6.28705e+06
bsm_top_rev2,excepted_endpoints,20268
bsm_top_rev2,exceptions,36
bsm_top_rev2,hold_slack_ns,0.040231
bsm_top_rev2,max_delays_ns,60.018
bsm_top_rev2,period_ns,7.518
bsm_top_rev2,power_mw,212.145
bsm_top_rev2,setup_slack_ns,0.181848
bsm_top_rev2,synth_cells,18752
bsm_top_rev2,timed_endpoints,64338
bsm_top_rev2,wire_length_um,2.45315e+06
