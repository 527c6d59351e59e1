# Routing stage

source [file join [file dirname [info script]] common.tcl]
source [file join $block_dir setup.tcl]

read_views {slow fast}
load_stage cts
read_constraints
set ::clock_tree_built 1
read_sdc $flow_sdc

# Route globally with the block's capacity adjustments
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set dir [stage_dir route]
file mkdir $dir
global_route -allow_congestion -congestion_report_file [file join $dir congestion_first.rpt]
estimate_parasitics -global_routing
puts "route: after global route, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1

# Repair on the global routes and route the changes again
global_route -start_incremental
buffer_bare_inputs
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file [file join $dir congestion.rpt]
estimate_parasitics -global_routing
report_stage route_global
set overflow [report_overflow [file join $dir congestion.rpt]]
save_stage route_global

# Draw the congestion map over the macros
puts [exec $::env(PYTHON_EXE) [file join [file dirname [info script]] congestion_map.py] \
  [file join $dir congestion.rpt] [file join [stage_dir route_global] $design_name.def] \
  [file join $dir congestion.png] {*}$sram_lefs]

# Start detailed routing only on routes that fit and timing that is
# nearly met
set worst [worst_slack max]
if {$overflow > $route_overflow_limit} {
  error "route: $overflow gcell edges over capacity after global route; detailed routing not started"
}
if {$worst < $route_start_slack} {
  error [format "route: setup slack %.1f ps after global route is below %.1f ps; detailed routing not started" \
    $worst $route_start_slack]
}

# Route in detail
detailed_route \
  -output_drc [file join $dir drc.rpt] \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1
set violations [count_markers [file join $dir drc.rpt]]
puts "route: $violations router violations left"

# Save before extraction, which drops the router's patches
save_stage route

# Time the extracted wires
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_stage route
set out [open [file join $dir report.txt] a]
puts $out "overflow $overflow gcell edges after global route"
puts $out "router violations $violations"
close $out
