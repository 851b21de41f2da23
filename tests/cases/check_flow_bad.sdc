# times in ps, loads in fF
# constraints with two planted faults: a misspelt port name that matches nothing, which leaves the grant slot outputs unconstrained

create_clock -name clk -period 1111 [get_ports clk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set_input_delay -clock clk 200 [get_ports {rst_n app_valid app_key[*] app_bucket[*] app_slot[*] app_write rel_valid rel_key[*] rel_bucket[*] rb_in_* scan_in[*]}]
set_output_delay -clock clk 200 [get_ports {app_credit rel_credit gnt_valid rel_error swept rb_out_* scan_out[*]}]
set_output_delay -clock clk 200 [get_ports grant_slot]
