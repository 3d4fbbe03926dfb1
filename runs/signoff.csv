name,figure,value
shunde_erm,bench_channels,6
shunde_erm,bench_cycles_per_event,8.083
shunde_erm,cell_area_um2,7996.43
shunde_erm,core_area_um2,17496
shunde_erm,cycles_per_event_8ch,10.7773
shunde_erm,die_area_um2,18923.7
shunde_erm,excepted_endpoints,852
shunde_erm,exceptions,17
shunde_erm,hold_slack_ns,0.002747
shunde_erm,max_delays_ns,23.427
shunde_erm,period_ns,0.889
shunde_erm,power_mw,102.524
shunde_erm,setup_slack_ns,0.014949
shunde_erm,synth_cells,47729
shunde_erm,timed_endpoints,55090
shunde_erm,wire_length_um,353291
shunde_erm_1250,bench_channels,6
shunde_erm_1250,bench_cycles_per_event,8.087
shunde_erm_1250,cell_area_um2,8013.61
shunde_erm_1250,core_area_um2,17496
shunde_erm_1250,cycles_per_event_8ch,10.7827
shunde_erm_1250,die_area_um2,18923.7
shunde_erm_1250,excepted_endpoints,852
shunde_erm_1250,exceptions,17
shunde_erm_1250,hold_slack_ns,0.005898
shunde_erm_1250,max_delays_ns,23.16
shunde_erm_1250,period_ns,0.8
shunde_erm_1250,power_mw,113.008
shunde_erm_1250,setup_slack_ns,0.014824
shunde_erm_1250,synth_cells,47729
shunde_erm_1250,timed_endpoints,55090
shunde_erm_1250,wire_length_um,355513
