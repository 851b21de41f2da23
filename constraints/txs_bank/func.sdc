# revision B
# times in ps, loads in fF

# clocks
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional mode: scan shift and the clock-gate test enables are off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# port budgets of the four functional groups below: set from the floorplan as each group's comment says, then
# rebudgeted once from the fourth routed top's flat timing (flow/scripts/rebudget.py, table in runs/top_route_4.rst),
# which moves a budget only where the flat run missed and splits that miss evenly between bank and top: the hold
# budgets of spine_in (20 to -0.7 ps) and spine_out (0 to -60.8 ps), which missed by 15.5 and 13.6 ps at FF. A
# negative min budget asks the bank for hold margin at that port.

# clk: spine inputs, south edge
# every one leaves a register of the bank stop beside the pins: clock-to-output, its buffer, 20 um of wire and 30 ps of
# skew late; at least the stop register's clock-to-output (over 25 ps at FF) early
set spine_in [get_ports {rst_n app_valid app_key[*] app_bucket[*] app_slot[*] app_write rel_valid rel_key[*] rel_bucket[*]}]
set_input_delay {*}$engine -max 200 $spine_in
set_input_delay {*}$engine -min -0.7 $spine_in

# clk: spine outputs, south edge
# the ingress (app_credit), completion (rel_credit), window (gnt_*) and configuration block (rel_error, swept) are up to
# 560 um away along the spine; repeated M6 wire takes about 400 ps of that at SS, and the bank keeps a register-to-pin path
set spine_out [get_ports {app_credit rel_credit gnt_valid gnt_slot[*] rel_error swept}]
set_output_delay {*}$engine -max 750 $spine_out
set_output_delay {*}$engine -min -60.8 $spine_out

# clk: record lane, in west and out east
# a lane crosses from a bank's lane registers near its west edge to the next bank's, so the two budgets add to more
# than the cycle less uncertainty; the output keeps the 140 um run across this bank, the input the short run to the registers
# early, the neighbour's lane registers launch from the same gated branch as these, which the tree clocks about 25 ps
# after the mean arrival at FF, and their clock-to-output adds over 25 ps more
set record_in [get_ports {rb_in_valid rb_in_tag[*] rb_in_data[*]}]
set record_out [get_ports {rb_out_valid rb_out_tag[*] rb_out_data[*]}]
set_input_delay {*}$engine -max 500 $record_in
set_input_delay {*}$engine -min 50 $record_in
set_output_delay {*}$engine -max 600 $record_out
set_output_delay {*}$engine -min 0 $record_out

# clk: scan chain ends, south edge
# the scan data checks hold in every mode, so the chain ends get 40% of the cycle here too
set_input_delay {*}$engine -max 444 [get_ports {scan_in[*]}]
set_input_delay {*}$engine -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$engine -max 444 [get_ports {scan_out[*]}]
set_output_delay {*}$engine -min 0 [get_ports {scan_out[*]}]
