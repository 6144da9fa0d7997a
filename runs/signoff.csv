name,figure,value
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
