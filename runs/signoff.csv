name,figure,value
txs_bank,bench_dispatches_per_kcycle,580
txs_bank,bench_round_trip_cycles,9
txs_bank,cell_area_um2,2046.24
txs_bank,core_area_um2,8040.29
txs_bank,die_area_um2,8481.21
txs_bank,excepted_endpoints,0
txs_bank,exceptions,4
txs_bank,hold_slack_ns,0.000164
txs_bank,period_ns,1.111
txs_bank,power_mw,61.2661
txs_bank,setup_slack_ns,0.036183
txs_bank,synth_cells,14629
txs_bank,timed_endpoints,10928
txs_bank,wire_length_um,141615
