name,figure,value
channel,bench_pass_cycles,9360
channel,bench_read_latency_cycles,4
channel,cell_area_um2,168130
channel,core_area_um2,226887
channel,die_area_um2,239849
channel,excepted_endpoints,0
channel,exceptions,6
channel,hold_slack_ns,0.093761
channel,period_ns,7.142
channel,power_mw,3.81452
channel,setup_slack_ns,0.106414
channel,synth_cells,8304
channel,timed_endpoints,10362
channel,wire_length_um,416006
chip,bench_pass_cycles,9360
chip,bench_read_latency_cycles,4
chip,cell_area_um2,419290
chip,core_area_um2,3.97667e+06
chip,die_area_um2,7.38229e+06
chip,excepted_endpoints,18864
chip,exceptions,29
chip,hold_slack_ns,0.021395
chip,max_delays_ns,7
chip,period_ns,7.142
chip,power_mw,45.642
chip,setup_slack_ns,0.174876
chip,synth_cells,13849
chip,timed_endpoints,31165
chip,wire_length_um,2.69048e+06
