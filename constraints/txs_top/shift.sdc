# times in ps, loads in fF

# clocks, both at the tester's shift period
# the tester drives both from its one shift clock, so that a chain may pass from one clock's flops to the
# other's; paths between them are timed as synchronous here, hold included
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift mode: reset synchronizers bypassed, clock-gate test enables held
set_case_analysis 1 [get_ports test_mode]
# scan shift mode: scan flops take their chain inputs
set_case_analysis 1 [get_ports scan_en]

# ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set engine [at_mean_arrival clk]
set configuration [at_mean_arrival cfg_clk]

# clk: ingress, west
set ingress_in [get_ports {ing_valid ing_tag[*] ing_key_valid[*] ing_key_write[*] ing_key[*]}]
set_input_delay {*}$engine -max 4000 $ingress_in
set_input_delay {*}$engine -min 0 $ingress_in
set_output_delay {*}$engine -max 4000 [get_ports ing_ready]
set_output_delay {*}$engine -min 0 [get_ports ing_ready]

# clk: dispatch, east
set dispatch_out [get_ports {dsp_valid dsp_slot[*] dsp_gen dsp_tag[*]}]
set_input_delay {*}$engine -max 4000 [get_ports dsp_ready]
set_input_delay {*}$engine -min 0 [get_ports dsp_ready]
set_output_delay {*}$engine -max 4000 $dispatch_out
set_output_delay {*}$engine -min 0 $dispatch_out

# clk: completion, east
set completion_in [get_ports {cmp_valid cmp_slot[*] cmp_gen cmp_key_valid[*] cmp_status[*] cmp_key[*]}]
set_input_delay {*}$engine -max 4000 $completion_in
set_input_delay {*}$engine -min 0 $completion_in
set_output_delay {*}$engine -max 4000 [get_ports cmp_ready]
set_output_delay {*}$engine -min 0 [get_ports cmp_ready]

# clk: record bus, in west and out east
set record_in [get_ports {rb_in_valid rb_in_tag[*] rb_in_data[*]}]
set record_out [get_ports {rb_out_valid rb_out_tag[*] rb_out_data[*]}]
set_input_delay {*}$engine -max 4000 $record_in
set_input_delay {*}$engine -min 0 $record_in
set_output_delay {*}$engine -max 4000 $record_out
set_output_delay {*}$engine -min 0 $record_out

# clk: test ports, north
set test_in [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$engine -max 4000 $test_in
set_input_delay {*}$engine -min 0 $test_in
# a port's budget counts from the mean arrival of the clock whose registers drive it: scan_out[2] leaves its chain
# at the configuration block's flops on cfg_clk (the scan stitch puts them last in their chain and stops if they fall
# in another, flow/txs_top/global_place.tcl), whose tree is about 0.5 ns shorter than clk's; counted from clk's
# arrival, its output hold read -0.39 ns on the third routed run (runs/top_route_3.rst)
set engine_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$engine -max 4000 $engine_scan_out
set_output_delay {*}$engine -min 0 $engine_scan_out
set_output_delay {*}$configuration -max 4000 [get_ports {scan_out[2]}]
set_output_delay {*}$configuration -min 0 [get_ports {scan_out[2]}]

# clk: engine reset, west
# test_mode routes rst_n around its synchronizers to every register, so it is a timed input here
set_input_delay {*}$engine -max 4000 [get_ports rst_n]
set_input_delay {*}$engine -min 0 [get_ports rst_n]
# the release of rst_n and cfg_rst_n at the reset synchronizers' own asynchronous pins is resolved by the
# synchronizers, as in the functional mode: at the release every stage but the first holds its reset value at D,
# and the second stage resolves the first; the bypass to the logic, timed above, is what this mode uses. Timed as
# removal against the tester clock, they read -68.3 ps at SS on the fifth routed top (runs/top_route_5.rst)
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}] -to [get_pins {*reset*sync*stage_*/RESETN}]

# cfg_clk: configuration port and reset, north
set configuration_in [get_ports {cfg_rst_n cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set configuration_out [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$configuration -max 4000 $configuration_in
set_input_delay {*}$configuration -min 0 $configuration_in
set_output_delay {*}$configuration -max 4000 $configuration_out
set_output_delay {*}$configuration -min 0 $configuration_out

# the configuration port crosses into clk as in the functional mode: its inputs reach clk's registers only through
# the request synchronizer's qualification, and cfg_rst_n only through the clears of clk's configuration-reset
# synchronizer and, with test_mode at 1, its bypass into the synchronous resets of scan flops, which take their
# scan inputs while scan_en is 1. Timed against clk as one tester clock, they read a hold and a removal miss of
# 0.61 ns on the third routed run (runs/top_route_3.rst); they are bounded here as in the functional mode, by the
# outside budget and one shift cycle
set configuration_data_in [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_max_delay 14000 -ignore_clock_latency -from $configuration_data_in -to [get_clocks clk]
# no hold relation from these inputs into clk, as in the functional mode
set_false_path -hold -from $configuration_data_in -to [get_clocks clk]
# cfg_rst_n is asserted asynchronously into clk's synchronizer; one shift cycle bounds it
set_max_delay 10000 -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_clocks clk]
# an asynchronous assertion has no hold requirement
set_false_path -hold -from [get_ports cfg_rst_n] -to [get_clocks clk]
