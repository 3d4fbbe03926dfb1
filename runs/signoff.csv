name,figure,value
shunde_erm,bench_channels,6
shunde_erm,bench_cycles_per_event,8.098
shunde_erm,cell_area_um2,7994.2
shunde_erm,core_area_um2,17496
shunde_erm,cycles_per_event_8ch,10.7973
shunde_erm,die_area_um2,18923.7
shunde_erm,excepted_endpoints,840
shunde_erm,exceptions,15
shunde_erm,hold_slack_ns,0.008917
shunde_erm,max_delays_ns,15.538
shunde_erm,period_ns,0.889
shunde_erm,power_mw,102.07
shunde_erm,setup_slack_ns,0.032794
shunde_erm,synth_cells,47676
shunde_erm,timed_endpoints,55090
shunde_erm,wire_length_um,355252
shunde_erm_1250,bench_channels,6
shunde_erm_1250,bench_cycles_per_event,8.087
shunde_erm_1250,cell_area_um2,8002.63
shunde_erm_1250,core_area_um2,17496
shunde_erm_1250,cycles_per_event_8ch,10.7827
shunde_erm_1250,die_area_um2,18923.7
shunde_erm_1250,excepted_endpoints,840
shunde_erm_1250,exceptions,15
shunde_erm_1250,hold_slack_ns,0.004775
shunde_erm_1250,max_delays_ns,15.36
shunde_erm_1250,period_ns,0.8
shunde_erm_1250,power_mw,113.067
shunde_erm_1250,setup_slack_ns,0.026726
shunde_erm_1250,synth_cells,47676
shunde_erm_1250,timed_endpoints,55090
shunde_erm_1250,wire_length_um,356148
