name,figure,value
cahow_dmc,bench_accept_per_kcycle,1000
cahow_dmc,bench_idle_latency_cycles,6
cahow_dmc,bench_mbist_from_ns,14780
cahow_dmc,bench_mbist_to_ns,18029
cahow_dmc,bench_workload_from_ns,22624
cahow_dmc,bench_workload_to_ns,23124
cahow_dmc,cell_area_um2,7739.17
cahow_dmc,core_area_um2,65055.1
cahow_dmc,die_area_um2,66164.4
cahow_dmc,excepted_endpoints,980
cahow_dmc,exceptions,32
cahow_dmc,hold_slack_ns,0.008715
cahow_dmc,max_delays_ns,1.25
cahow_dmc,period_ns,1.25
cahow_dmc,power_mw,157.448
cahow_dmc,setup_slack_ns,0.085015
cahow_dmc,synth_cells,30936
cahow_dmc,timed_endpoints,80745
cahow_dmc,wire_length_um,619381
dmc_channel,bench_accept_per_kcycle,1000
dmc_channel,bench_idle_latency_cycles,6
dmc_channel,bench_mbist_from_ns,14780
dmc_channel,bench_mbist_to_ns,18029
dmc_channel,bench_workload_from_ns,22624
dmc_channel,bench_workload_to_ns,23124
dmc_channel,cell_area_um2,4699.15
dmc_channel,core_area_um2,9213.13
dmc_channel,die_area_um2,10887
dmc_channel,excepted_endpoints,0
dmc_channel,exceptions,8
dmc_channel,hold_slack_ns,0.008794
dmc_channel,period_ns,1.25
dmc_channel,power_mw,30.4908
dmc_channel,setup_slack_ns,0.043133
dmc_channel,synth_cells,28591
dmc_channel,timed_endpoints,35122
dmc_channel,wire_length_um,252458
