name,figure,value
txs_bank,bench_dispatches_per_kcycle,592
txs_bank,bench_round_trip_cycles,9
txs_bank,cell_area_um2,2056.44
txs_bank,core_area_um2,8040.29
txs_bank,die_area_um2,8481.21
txs_bank,excepted_endpoints,0
txs_bank,exceptions,4
txs_bank,hold_slack_ns,0.00499
txs_bank,period_ns,1.111
txs_bank,power_mw,45.3598
txs_bank,setup_slack_ns,0.020062
txs_bank,synth_cells,14629
txs_bank,timed_endpoints,10928
txs_bank,wire_length_um,143382
txs_top,bench_dispatches_per_kcycle,592
txs_top,bench_round_trip_cycles,9
txs_top,cell_area_um2,8431.58
txs_top,core_area_um2,102043
txs_top,die_area_um2,102076
txs_top,excepted_endpoints,1788
txs_top,exceptions,21
txs_top,hold_slack_ns,0.004099
txs_top,max_delays_ns,30.222
txs_top,period_ns,1.111
txs_top,power_mw,387.704
txs_top,setup_slack_ns,0.000789
txs_top,synth_cells,33747
txs_top,timed_endpoints,44969
txs_top,wire_length_um,832972
