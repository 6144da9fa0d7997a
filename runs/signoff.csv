name,figure,value
rxfab,bench_core_cycles_per_block,7.0103
rxfab,bench_idle_sram_duty_pct,0
rxfab,bench_power_from_ns,2190
rxfab,bench_power_to_ns,6690
rxfab,bench_workload_from_ns,2190
rxfab,bench_workload_to_ns,6690
rxfab,cell_area_um2,3161.35
rxfab,core_area_um2,39575.4
rxfab,die_area_um2,40607.6
rxfab,excepted_endpoints,11870
rxfab,exceptions,22
rxfab,hold_slack_ns,0.009951
rxfab,max_delays_ns,8.741
rxfab,period_ns,0.9412
rxfab,power_mw,37.6923
rxfab,setup_slack_ns,0.076062
rxfab,synth_cells,13932
rxfab,timed_endpoints,30176
rxfab,wire_length_um,151530
rxlane,bench_core_cycles_per_block,7.0103
rxlane,bench_idle_sram_duty_pct,0
rxlane,bench_power_from_ns,2190
rxlane,bench_power_to_ns,6690
rxlane,bench_workload_from_ns,2190
rxlane,bench_workload_to_ns,6690
rxlane,cell_area_um2,1210.3
rxlane,core_area_um2,3022.73
rxlane,die_area_um2,3280.5
rxlane,excepted_endpoints,1008
rxlane,exceptions,25
rxlane,hold_slack_ns,0.007925
rxlane,max_delays_ns,5.123
rxlane,period_ns,0.9412
rxlane,power_mw,15.2559
rxlane,setup_slack_ns,0.027685
rxlane,synth_cells,7693
rxlane,timed_endpoints,7931
rxlane,wire_length_um,45985.5
