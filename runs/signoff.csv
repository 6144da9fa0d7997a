name,figure,value
rxfab,bench_core_cycles_per_block,7.0103
rxfab,bench_idle_sram_duty_pct,0
rxfab,bench_power_from_ns,2190
rxfab,bench_power_to_ns,6690
rxfab,bench_workload_from_ns,2190
rxfab,bench_workload_to_ns,6690
rxfab,cell_area_um2,4069.18
rxfab,core_area_um2,39973.1
rxfab,die_area_um2,41007.7
rxfab,excepted_endpoints,11462
rxfab,exceptions,21
rxfab,hold_slack_ns,0.007812
rxfab,max_delays_ns,8.741
rxfab,period_ns,0.9412
rxfab,power_mw,37.1609
rxfab,setup_slack_ns,0.041609
rxfab,synth_cells,16166
rxfab,timed_endpoints,30035
rxfab,wire_length_um,176229
rxlane,bench_core_cycles_per_block,7.0103
rxlane,bench_idle_sram_duty_pct,0
rxlane,bench_power_from_ns,2185
rxlane,bench_power_to_ns,6685
rxlane,bench_workload_from_ns,2185
rxlane,bench_workload_to_ns,6685
rxlane,cell_area_um2,1202.37
rxlane,core_area_um2,3022.73
rxlane,die_area_um2,3280.5
rxlane,excepted_endpoints,1008
rxlane,exceptions,25
rxlane,hold_slack_ns,0.000855
rxlane,max_delays_ns,5.123
rxlane,period_ns,0.9412
rxlane,power_mw,15.2878
rxlane,setup_slack_ns,0.021628
rxlane,synth_cells,7693
rxlane,timed_endpoints,7931
rxlane,wire_length_um,46235.5
