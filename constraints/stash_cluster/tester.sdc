# Cluster test-mode port timing

# Needs interfaces.sdc first, with test_clk as the core and APB clock. In
# shift and capture the tester drives every input between 1.0 and 2.0 ns
# after the test clock's edge at the registers' mean, and strobes every
# output 7.5 ns after it, with 0.5 ns of hold. These windows replace the
# functional budgets, whose 0 ps minimum against the test clock's deeper
# tree asked for hold buffers that cost the function mode setup.
set tester_inputs [get_ports {dist_valid dist_data[*] dist_handle[*] egr_req_valid egr_req_tile[*]
  egr_req_array egr_req_index[*] apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]
  scan_in[*] rst_n apb_rst_n}]
set tester_outputs [get_ports {dist_ready dist_credit_valid[*] dist_credit_handle[*] egr_up
  egr_req_ready egr_rsp_valid egr_rsp_data[*] apb_prdata[*] apb_pready apb_pslverr scan_out[*]}]

# Tester inputs
set_input_delay {*}$core_outside -max 2000 $tester_inputs
set_input_delay {*}$core_outside -min 1000 $tester_inputs
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 1000 $core_inputs

# Tester strobe
set_output_delay {*}$core_outside -max 2500 $tester_outputs
set_output_delay {*}$core_outside -min 2000 $tester_outputs
set_output_delay {*}$core_outside -max 2500 $core_outputs
set_output_delay {*}$core_outside -min 2000 $core_outputs

# Forwarded clocks keep their 60 ps window on the early side
set_output_delay {*}$core_outside -max [expr {10000 - 25 - $forwarded_window}] $forwarded_clocks
set_output_delay {*}$core_outside -min [expr {-$forwarded_window}] $forwarded_clocks
