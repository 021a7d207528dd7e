name,figure,value
channel,bench_pass_cycles,9360
channel,bench_read_latency_cycles,4
channel,cell_area_um2,168153
channel,core_area_um2,226887
channel,die_area_um2,239849
channel,excepted_endpoints,0
channel,exceptions,6
channel,hold_slack_ns,0.058293
channel,period_ns,7.142
channel,power_mw,3.45181
channel,setup_slack_ns,0.115524
channel,synth_cells,8513
channel,timed_endpoints,10362
channel,wire_length_um,433949
channel_eco,bench_pass_cycles,9360
channel_eco,bench_read_latency_cycles,4
channel_eco,cell_area_um2,168130
channel_eco,core_area_um2,226887
channel_eco,die_area_um2,239849
channel_eco,excepted_endpoints,0
channel_eco,exceptions,6
channel_eco,hold_slack_ns,0.093887
channel_eco,period_ns,7.142
channel_eco,power_mw,3.81919
channel_eco,setup_slack_ns,0.037381
channel_eco,synth_cells,8487
channel_eco,timed_endpoints,10362
channel_eco,wire_length_um,428624
chip,bench_pass_cycles,9360
chip,bench_read_latency_cycles,4
chip,cell_area_um2,439656
chip,core_area_um2,3.97667e+06
chip,die_area_um2,7.38229e+06
chip,excepted_endpoints,18896
chip,exceptions,29
chip,hold_slack_ns,0.030985
chip,max_delays_ns,7
chip,period_ns,7.142
chip,power_mw,22.5015
chip,setup_slack_ns,0.071905
chip,synth_cells,13963
chip,timed_endpoints,31292
chip,wire_length_um,2.80985e+06
chip_eco,bench_pass_cycles,9360
chip_eco,bench_read_latency_cycles,4
chip_eco,cell_area_um2,416218
chip_eco,core_area_um2,3.97667e+06
chip_eco,die_area_um2,7.38229e+06
chip_eco,excepted_endpoints,18864
chip_eco,exceptions,29
chip_eco,hold_slack_ns,0.021843
chip_eco,max_delays_ns,7
chip_eco,period_ns,7.142
chip_eco,power_mw,45.5906
chip_eco,setup_slack_ns,0.339989
chip_eco,synth_cells,13849
chip_eco,timed_endpoints,31165
chip_eco,wire_length_um,2.6872e+06
