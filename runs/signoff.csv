name,figure,value
rxfab,bench_core_cycles_per_block,7.0103
rxfab,bench_idle_sram_duty_pct,0
rxfab,bench_power_from_ns,2205
rxfab,bench_power_to_ns,6705
rxfab,bench_workload_from_ns,2205
rxfab,bench_workload_to_ns,6705
rxfab,cell_area_um2,3239.6
rxfab,core_area_um2,39774.2
rxfab,die_area_um2,40807.7
rxfab,excepted_endpoints,10300
rxfab,exceptions,22
rxfab,hold_slack_ns,0.0083
rxfab,max_delays_ns,8.741
rxfab,period_ns,0.9412
rxfab,power_mw,37.8346
rxfab,setup_slack_ns,0.070813
rxfab,synth_cells,13991
rxfab,timed_endpoints,30305
rxfab,wire_length_um,150295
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
rxlane,cell_area_um2,1288.46
rxlane,core_area_um2,3022.73
rxlane,die_area_um2,3280.5
rxlane,excepted_endpoints,1234
rxlane,exceptions,27
rxlane,hold_slack_ns,0.010806
rxlane,max_delays_ns,5.123
rxlane,period_ns,0.9412
rxlane,power_mw,15.4217
rxlane,setup_slack_ns,0.024203
rxlane,synth_cells,8131
rxlane,timed_endpoints,8288
rxlane,wire_length_um,48928.2
