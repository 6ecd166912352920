name,figure,value
cahow_dmc,bench_accept_per_kcycle,1000
cahow_dmc,bench_idle_latency_cycles,6
cahow_dmc,bench_mbist_from_ns,8980
cahow_dmc,bench_mbist_to_ns,12229
cahow_dmc,cell_area_um2,7216.63
cahow_dmc,core_area_um2,65055.1
cahow_dmc,die_area_um2,66164.4
cahow_dmc,excepted_endpoints,1000
cahow_dmc,exceptions,32
cahow_dmc,hold_slack_ns,0.008066
cahow_dmc,max_delays_ns,1.25
cahow_dmc,period_ns,1.25
cahow_dmc,power_mw,157.253
cahow_dmc,setup_slack_ns,0.094114
cahow_dmc,synth_cells,28543
cahow_dmc,timed_endpoints,77766
cahow_dmc,wire_length_um,579131
cahow_dmc_eco,bench_accept_per_kcycle,1000
cahow_dmc_eco,bench_idle_latency_cycles,6
cahow_dmc_eco,bench_mbist_from_ns,8980
cahow_dmc_eco,bench_mbist_to_ns,12229
cahow_dmc_eco,cell_area_um2,7216.63
cahow_dmc_eco,core_area_um2,65055.1
cahow_dmc_eco,die_area_um2,66164.4
cahow_dmc_eco,excepted_endpoints,1000
cahow_dmc_eco,exceptions,32
cahow_dmc_eco,hold_slack_ns,0.007492
cahow_dmc_eco,max_delays_ns,1.25
cahow_dmc_eco,period_ns,1.25
cahow_dmc_eco,power_mw,157.253
cahow_dmc_eco,setup_slack_ns,0.094114
cahow_dmc_eco,synth_cells,28543
cahow_dmc_eco,timed_endpoints,77766
cahow_dmc_eco,wire_length_um,577765
dmc_channel,bench_accept_per_kcycle,1000
dmc_channel,bench_idle_latency_cycles,6
dmc_channel,bench_mbist_from_ns,8980
dmc_channel,bench_mbist_to_ns,12229
dmc_channel,cell_area_um2,4666.43
dmc_channel,core_area_um2,9213.13
dmc_channel,die_area_um2,10887
dmc_channel,excepted_endpoints,0
dmc_channel,exceptions,8
dmc_channel,hold_slack_ns,0.008412
dmc_channel,period_ns,1.25
dmc_channel,power_mw,30.6024
dmc_channel,setup_slack_ns,0.092833
dmc_channel,synth_cells,29010
dmc_channel,timed_endpoints,34582
dmc_channel,wire_length_um,250254
dmc_channel_eco,bench_accept_per_kcycle,1000
dmc_channel_eco,bench_idle_latency_cycles,6
dmc_channel_eco,bench_mbist_from_ns,8980
dmc_channel_eco,bench_mbist_to_ns,12229
dmc_channel_eco,cell_area_um2,4666.43
dmc_channel_eco,core_area_um2,9213.13
dmc_channel_eco,die_area_um2,10887
dmc_channel_eco,excepted_endpoints,0
dmc_channel_eco,exceptions,8
dmc_channel_eco,hold_slack_ns,0.008472
dmc_channel_eco,period_ns,1.25
dmc_channel_eco,power_mw,30.6025
dmc_channel_eco,setup_slack_ns,0.07193
dmc_channel_eco,synth_cells,29032
dmc_channel_eco,timed_endpoints,34582
dmc_channel_eco,wire_length_um,250528
