name,figure,value
txs_bank,bench_dispatches_per_kcycle,592
txs_bank,bench_round_trip_cycles,9
txs_bank,cell_area_um2,2056.22
txs_bank,core_area_um2,8040.29
txs_bank,die_area_um2,8481.21
txs_bank,excepted_endpoints,0
txs_bank,exceptions,4
txs_bank,hold_slack_ns,0.004905
txs_bank,period_ns,1.111
txs_bank,power_mw,45.3502
txs_bank,setup_slack_ns,0.028892
txs_bank,synth_cells,14629
txs_bank,timed_endpoints,10928
txs_bank,wire_length_um,142917
txs_top,bench_dispatches_per_kcycle,592
txs_top,bench_round_trip_cycles,9
txs_top,cell_area_um2,8357.53
txs_top,core_area_um2,102043
txs_top,die_area_um2,102076
txs_top,excepted_endpoints,1272
txs_top,exceptions,21
txs_top,hold_slack_ns,0.00167
txs_top,max_delays_ns,30.222
txs_top,period_ns,1.111
txs_top,power_mw,387.394
txs_top,setup_slack_ns,0.004064
txs_top,synth_cells,33615
txs_top,timed_endpoints,44973
txs_top,wire_length_um,843226
