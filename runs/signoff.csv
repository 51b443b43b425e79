name,figure,value
channel_group,bench_angle_cycles,16392
channel_group,cell_area_um2,441699
channel_group,core_area_um2,1.72352e+06
channel_group,die_area_um2,1.74666e+06
channel_group,excepted_endpoints,0
channel_group,exceptions,7
channel_group,hold_slack_ns,0.031542
channel_group,period_ns,8.333
channel_group,power_mw,21.2132
channel_group,setup_slack_ns,0.491247
channel_group,synth_cells,17971
channel_group,timed_endpoints,34758
channel_group,wire_length_um,1.68383e+06
machias_bf,bench_angle_cycles,16444
machias_bf,bench_mbist_cycles,5147
machias_bf,cell_area_um2,668723
machias_bf,core_area_um2,1.56372e+07
machias_bf,die_area_um2,1.58183e+07
machias_bf,excepted_endpoints,18194
machias_bf,exceptions,31
machias_bf,hold_slack_ns,0.061062
machias_bf,max_delays_ns,68.333
machias_bf,period_ns,8.333
machias_bf,power_mw,102.899
machias_bf,setup_slack_ns,0.343189
machias_bf,synth_cells,25062
machias_bf,timed_endpoints,50217
machias_bf,wire_length_um,3.02669e+06
