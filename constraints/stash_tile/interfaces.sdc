# Tile clock margins and port budgets

# Needs $clock, $scan_budget and the mode's case analysis first. Times in
# ps, loads in fF.

# Clock margins
set_clock_uncertainty -setup 25 [get_clocks $clock]
set_clock_uncertainty -hold 8 [get_clocks $clock]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x34]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x34]

# Drivers and loads at the pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Spine edge ports
set spine_inputs [get_ports {
  rst link_up pm_sleep
  ing_valid ing_stash ing_handle[*] ing_data[*]
  egr_req_valid egr_req_array egr_req_index[*]
  cmp_lane1_ready
}]
set spine_outputs [get_ports {
  rst_done pm_idle stat_rel_ignored
  egr_rsp_valid egr_rsp_data[*]
  cmp_lane0_valid cmp_lane0_handle[*]
  cmp_lane1_valid cmp_lane1_handle[*]
}]

# Scan ports, which enter and leave on the spine edge
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Core port
set core_inputs [get_ports {
  core_desc_ready
  core_rd_valid core_rd_array core_rd_index[*]
  core_rsp_ready
  core_rel_valid core_rel_slot[*]
}]
set core_outputs [get_ports {
  core_up
  core_desc_valid core_desc_slot[*] core_desc_handle[*]
  core_fill_valid core_fill_index[*] core_fill_handle[*]
  core_rd_ready
  core_rsp_valid core_rsp_data[*]
  core_rel_ready
}]

# Budgets count from the mean clock arrival at the tile's registers, and
# every minimum is 0
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]

# A spine-edge pin talks to a branch register of the spine up to 420 um
# away: 100 ps of clock to output and 210 ps of repeated wire on inputs, the
# wire, the OR merge of the branch and 30 ps of setup on outputs, with room
# for the offset between the branch register's clock and the tile's
set_input_delay {*}$outside -max 400 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 400 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# A core-port pin sits beside the cluster's own pin, whose budget is 280 ps,
# and the top's port buffer and 20 um of wire add 40 ps
set_input_delay {*}$outside -max 320 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 320 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Scan ports take the budget of the mode
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
