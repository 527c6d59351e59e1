# Cluster clock margins and port budgets

# Needs $core_clock, $apb_clock, $slow_budget and the mode's case analysis
# first. Times in ps, loads in fF.

# Clock margins
foreach clock [all_clocks] {
  set_clock_uncertainty -setup 25 $clock
  set_clock_uncertainty -hold 8 $clock
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The PLL's views are estimates, so it gets twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */cluster_pll]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */cluster_pll]

# Drivers and loads at the pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Distributor link and egress engine, on the south edge
set dist_inputs [get_ports {dist_valid dist_data[*] dist_handle[*]}]
set dist_outputs [get_ports {dist_ready dist_credit_valid[*] dist_credit_handle[*]}]
set egress_inputs [get_ports {egr_req_valid egr_req_tile[*] egr_req_array egr_req_index[*]}]
set egress_outputs [get_ports {egr_up egr_req_ready egr_rsp_valid egr_rsp_data[*]}]

# Core ports, on the east and west edges
set core_inputs {}
set core_outputs {}
for {set core 0} {$core < 8} {incr core} {
  foreach name {desc_ready rd_valid rd_array rd_index[*] rsp_ready rel_valid rel_slot[*]} {
    lappend core_inputs core${core}_$name
  }
  foreach name {up desc_valid desc_slot[*] desc_handle[*] fill_valid fill_index[*] fill_handle[*] rd_ready rsp_valid rsp_data[*] rel_ready} {
    lappend core_outputs core${core}_$name
  }
}
set core_inputs [get_ports $core_inputs]
set core_outputs [get_ports $core_outputs]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Forwarded clocks
set forwarded_clocks [get_ports {fwd_clk_south fwd_clk_core[*]}]

# Scan
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Budgets count from the mean clock arrival at the cluster's registers, and
# every minimum is 0
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival $core_clock]
set apb_outside [at_mean_arrival $apb_clock]

set_input_delay {*}$core_outside -max 360 $dist_inputs
set_input_delay {*}$core_outside -min 0 $dist_inputs
set_output_delay {*}$core_outside -max 360 $dist_outputs
set_output_delay {*}$core_outside -min 0 $dist_outputs

set_input_delay {*}$core_outside -max 400 $egress_inputs
set_input_delay {*}$core_outside -min 0 $egress_inputs
set_output_delay {*}$core_outside -max 400 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs

set_input_delay {*}$core_outside -max 280 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 280 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

set_input_delay {*}$core_outside -max $slow_budget $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max $slow_budget $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# The far side times its ports against the forwarded clocks, while the budgets
# above count from the mean arrival at the cluster's registers, so each
# forwarded clock must reach its pin within 60 ps of that mean. A port that
# carries a generated clock is a clock source to the timer, which times no
# path to it, so these delays only keep the ports constrained. The top's
# clock report checks the window at both corners, on core_clk and on the
# test clock, and fails the stage outside it.
set forwarded_window 60
set_output_delay {*}$core_outside -max [expr {800 - 25 - $forwarded_window}] $forwarded_clocks
set_output_delay {*}$core_outside -min [expr {-$forwarded_window}] $forwarded_clocks
