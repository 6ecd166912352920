name,figure,value
cahow_dmc,bench_accept_per_kcycle,1000
cahow_dmc,bench_idle_latency_cycles,6
cahow_dmc,cell_area_um2,7651.02
cahow_dmc,core_area_um2,65055.1
cahow_dmc,die_area_um2,66164.4
cahow_dmc,excepted_endpoints,992
cahow_dmc,exceptions,33
cahow_dmc,hold_slack_ns,0.008589
cahow_dmc,max_delays_ns,1.25
cahow_dmc,period_ns,1.25
cahow_dmc,power_mw,155.071
cahow_dmc,setup_slack_ns,0.049142
cahow_dmc,synth_cells,29395
cahow_dmc,timed_endpoints,75295
cahow_dmc,wire_length_um,556610
dmc_channel,bench_accept_per_kcycle,1000
dmc_channel,bench_idle_latency_cycles,6
dmc_channel,cell_area_um2,4650.61
dmc_channel,core_area_um2,9213.13
dmc_channel,die_area_um2,10887
dmc_channel,excepted_endpoints,0
dmc_channel,exceptions,9
dmc_channel,hold_slack_ns,0.009344
dmc_channel,period_ns,1.25
dmc_channel,power_mw,30.2199
dmc_channel,setup_slack_ns,0.078259
dmc_channel,synth_cells,28948
dmc_channel,timed_endpoints,30868
dmc_channel,wire_length_um,247993
