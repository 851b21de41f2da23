# revision B, unchanged since revision A
# times in ps, loads in fF

# clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan shift: every scan flop takes its scan input and every clock gate is held open
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
# the stop registers, the neighbouring bank and the top's edge registers drive each pin through a BUFx2-class cell
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
# a spine output's first cell in the top (stop, repeater or window input) is within about 40 um of M5 and M6
set_load 10 [get_ports {app_credit rel_credit gnt_valid gnt_slot[*] rel_error swept scan_out[*]}]
# a record lane output crosses the 12 um channel to the neighbour's pin or the top's edge register
set_load 4 [get_ports {rb_out_valid rb_out_tag[*] rb_out_data[*]}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the register-file macro has only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl
set engine [at_mean_arrival clk]

# clk: every port at 40% of the shift cycle
# shift runs from the top's test ports at 10 ns, so each side of the boundary gets 4 ns
# early, each input leaves its launch register as in the functional mode: a stop register (over 25 ps of
# clock-to-output at FF) for the spine, the neighbour's lane registers (on the same gated branch, about 25 ps after
# the mean, plus their clock-to-output) for the record lane, and the top's chain flops or the neighbour's for scan
set shift_in [get_ports {rst_n app_valid app_key[*] app_bucket[*] app_slot[*] app_write rel_valid rel_key[*] rel_bucket[*] rb_in_valid rb_in_tag[*] rb_in_data[*] scan_in[*]}]
set shift_out [get_ports {app_credit rel_credit gnt_valid gnt_slot[*] rel_error swept rb_out_valid rb_out_tag[*] rb_out_data[*] scan_out[*]}]
set_input_delay {*}$engine -max 4000 $shift_in
set_input_delay {*}$engine -min 20 [get_ports {rst_n app_valid app_key[*] app_bucket[*] app_slot[*] app_write rel_valid rel_key[*] rel_bucket[*]}]
set_input_delay {*}$engine -min 50 [get_ports {rb_in_valid rb_in_tag[*] rb_in_data[*]}]
set_input_delay {*}$engine -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$engine -max 4000 $shift_out
set_output_delay {*}$engine -min 0 $shift_out
