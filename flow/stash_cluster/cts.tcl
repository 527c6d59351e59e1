# Cluster clock tree stage

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $block_dir setup.tcl]

read_views {slow fast}
load_stage place
# Note the layer ranges that placement gave the long nets
if {[info exists ::env(LONG_NET_UM)] && $::env(LONG_NET_UM) > 0} {
  file mkdir [stage_dir cts]
  pnr_report_net_layers [file join [stage_dir cts] net_routing.txt]
}
set_mode func
read_constraints
pnr_estimate_rules $rcx_rules

# Build the clock plan
source [file join $block_dir clock.tcl]
report_clock_tree cts before

# Read the constraints again, so that the port budgets count from the mean
# arrival at the registers of the built tree
set ::clock_tree_built 1
read_sdc $flow_sdc
define_test_scenes
estimate_parasitics -global_routing
read_test_constraints
puts "cts: after the tree, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_hold_ends

# Repair setup, then hold at both corners, on the global routes that the
# clock plan was balanced on, and legalize
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[pnr_hold_options]
detailed_placement
check_placement -verbose
global_route -end_incremental

# Read the constraints again, so that the port budgets count from the
# register nearest the mean of the repaired tree
read_sdc $flow_sdc
estimate_parasitics -global_routing
read_test_constraints
report_clock_tree cts after
report_stage cts
save_stage cts
