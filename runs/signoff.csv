name,figure,value
rxfab,bench_core_cycles_per_block,7.0103
rxfab,bench_idle_sram_duty_pct,0
rxfab,bench_power_from_ns,2205
rxfab,bench_power_to_ns,6705
rxfab,bench_workload_from_ns,2205
rxfab,bench_workload_to_ns,6705
rxfab,cell_area_um2,3231.55
rxfab,core_area_um2,40442
rxfab,die_area_um2,41485.9
rxfab,excepted_endpoints,10300
rxfab,exceptions,22
rxfab,hold_slack_ns,0.009486
rxfab,max_delays_ns,8.741
rxfab,period_ns,0.9412
rxfab,power_mw,38.5507
rxfab,setup_slack_ns,0.066931
rxfab,synth_cells,14016
rxfab,timed_endpoints,30305
rxfab,wire_length_um,151404
rxfab_eco,bench_core_cycles_per_block,7.0103
rxfab_eco,bench_idle_sram_duty_pct,0
rxfab_eco,bench_power_from_ns,2190
rxfab_eco,bench_power_to_ns,6690
rxfab_eco,bench_workload_from_ns,2190
rxfab_eco,bench_workload_to_ns,6690
rxfab_eco,cell_area_um2,3248.99
rxfab_eco,core_area_um2,39575.4
rxfab_eco,die_area_um2,40607.6
rxfab_eco,excepted_endpoints,11906
rxfab_eco,exceptions,24
rxfab_eco,hold_slack_ns,0.008778
rxfab_eco,max_delays_ns,8.741
rxfab_eco,period_ns,0.9412
rxfab_eco,power_mw,37.7906
rxfab_eco,setup_slack_ns,0.071014
rxfab_eco,synth_cells,13921
rxfab_eco,timed_endpoints,30236
rxfab_eco,wire_length_um,151705
rxlane,bench_core_cycles_per_block,7.0103
rxlane,bench_idle_sram_duty_pct,0
rxlane,bench_power_from_ns,2205
rxlane,bench_power_to_ns,6705
rxlane,bench_workload_from_ns,2205
rxlane,bench_workload_to_ns,6705
rxlane,cell_area_um2,1286.16
rxlane,core_area_um2,3107.29
rxlane,die_area_um2,3368.56
rxlane,excepted_endpoints,1234
rxlane,exceptions,27
rxlane,hold_slack_ns,0.012637
rxlane,max_delays_ns,5.123
rxlane,period_ns,0.9412
rxlane,power_mw,15.3674
rxlane,setup_slack_ns,0.023286
rxlane,synth_cells,8131
rxlane,timed_endpoints,8288
rxlane,wire_length_um,49926.5
