# times in ps, loads in fF

# clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode: reset synchronizers in use, clock-gate test enables free
set_case_analysis 0 [get_ports test_mode]
# functional mode: scan flops take their data inputs
set_case_analysis 0 [get_ports scan_en]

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
set_input_delay {*}$engine -max 400 $ingress_in
set_input_delay {*}$engine -min 0 $ingress_in
set_output_delay {*}$engine -max 400 [get_ports ing_ready]
set_output_delay {*}$engine -min 0 [get_ports ing_ready]

# clk: dispatch, east
set dispatch_out [get_ports {dsp_valid dsp_slot[*] dsp_gen dsp_tag[*]}]
set_input_delay {*}$engine -max 555 [get_ports dsp_ready]
set_input_delay {*}$engine -min 0 [get_ports dsp_ready]
set_output_delay {*}$engine -max 555 $dispatch_out
set_output_delay {*}$engine -min 0 $dispatch_out

# clk: completion, east
set completion_in [get_ports {cmp_valid cmp_slot[*] cmp_gen cmp_key_valid[*] cmp_status[*] cmp_key[*]}]
set_input_delay {*}$engine -max 600 $completion_in
set_input_delay {*}$engine -min 0 $completion_in
set_output_delay {*}$engine -max 600 [get_ports cmp_ready]
set_output_delay {*}$engine -min 0 [get_ports cmp_ready]

# clk: record bus, in west and out east
set record_in [get_ports {rb_in_valid rb_in_tag[*] rb_in_data[*]}]
set record_out [get_ports {rb_out_valid rb_out_tag[*] rb_out_data[*]}]
set_input_delay {*}$engine -max 390 $record_in
set_input_delay {*}$engine -min 0 $record_in
set_output_delay {*}$engine -max 500 $record_out
set_output_delay {*}$engine -min 0 $record_out

# clk: scan chain ends, north
# scan_en is 0 here, so the chains carry no functional data: their ends get no budget, only a bound of one cycle
set_max_delay 1111 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# nothing samples the chain inputs in this mode
set_false_path -hold -from [get_ports {scan_in[*]}]
# the chain outputs likewise
set_max_delay 1111 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# nothing samples the chain outputs in this mode
set_false_path -hold -to [get_ports {scan_out[*]}]

# clk: engine reset, west
# rst_n is asserted asynchronously: it clears the reset synchronizers and gates ing_ready, cmp_ready,
# dsp_valid and rb_out_valid, so its assertion must reach them within one engine cycle, outside budget included
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
# an asynchronous assertion has no hold requirement
set_false_path -hold -from [get_ports rst_n]

# cfg_clk: configuration port, north
set configuration_in [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set configuration_out [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$configuration -max 4000 $configuration_in
set_input_delay {*}$configuration -min 0 $configuration_in
set_output_delay {*}$configuration -max 4000 $configuration_out
set_output_delay {*}$configuration -min 0 $configuration_out

# cfg_clk: configuration reset, north
# cfg_rst_n is asserted asynchronously into the reset synchronizers of both clocks; one engine cycle bounds it
set_max_delay 1111 -ignore_clock_latency -from [get_ports cfg_rst_n]
# an asynchronous assertion has no hold requirement
set_false_path -hold -from [get_ports cfg_rst_n]

# crossings between clk and cfg_clk
# the request and the acknowledge pass two-flop synchronizers, and address, data and read data are held
# by the four-phase protocol until the far side has synchronized its handshake; the bound is the port's
# 4000 ps outside budget plus one engine cycle, so held fields settle before the two synchronizer cycles end
set_max_delay 5111 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# the same bound towards cfg_clk
set_max_delay 5111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
