name,figure,value
cahow_dmc,bench_accept_per_kcycle,1000
cahow_dmc,bench_idle_latency_cycles,6
cahow_dmc,cell_area_um2,7166.52
cahow_dmc,core_area_um2,65055.1
cahow_dmc,die_area_um2,66164.4
cahow_dmc,excepted_endpoints,984
cahow_dmc,exceptions,32
cahow_dmc,hold_slack_ns,0.009037
cahow_dmc,max_delays_ns,1.25
cahow_dmc,period_ns,1.25
cahow_dmc,power_mw,155.292
cahow_dmc,setup_slack_ns,0.041085
cahow_dmc,synth_cells,28609
cahow_dmc,timed_endpoints,77758
cahow_dmc,wire_length_um,568936
dmc_channel,bench_accept_per_kcycle,1000
dmc_channel,bench_idle_latency_cycles,6
dmc_channel,cell_area_um2,4632.87
dmc_channel,core_area_um2,9213.13
dmc_channel,die_area_um2,10887
dmc_channel,excepted_endpoints,0
dmc_channel,exceptions,8
dmc_channel,hold_slack_ns,0.008412
dmc_channel,period_ns,1.25
dmc_channel,power_mw,30.2149
dmc_channel,setup_slack_ns,0.092833
dmc_channel,synth_cells,29126
dmc_channel,timed_endpoints,34582
dmc_channel,wire_length_um,253197
