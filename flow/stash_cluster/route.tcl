# Cluster routing stage

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $block_dir setup.tcl]
source [file join $block_dir clock_report.tcl]

read_views {slow fast}
load_stage cts
# Note the layer ranges that placement gave the long nets
if {[info exists ::env(LONG_NET_UM)] && $::env(LONG_NET_UM) > 0} {
  file mkdir [stage_dir route]
  pnr_report_net_layers [file join [stage_dir route] net_routing.txt]
}
set_mode func
read_constraints
pnr_estimate_rules $rcx_rules
set ::clock_tree_built 1
read_sdc $flow_sdc
define_test_scenes

# Route globally with the top's capacity adjustments
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set dir [stage_dir route]
file mkdir $dir
global_route -allow_congestion -congestion_report_file [file join $dir congestion_first.rpt]
report_overflow [file join $dir congestion_first.rpt]
estimate_parasitics -global_routing
read_test_constraints
puts "route: after global route, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1

# Repair on the global routes and route the changes again. The first
# route's congestion markers go first, since a route that leaves no
# overflow writes the markers that it finds into its report.
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
file delete [file join $dir congestion.rpt]
global_route -start_incremental

# Repair slews with the scan enable free of its case analysis, since the
# repair leaves a net held constant as it stands, and its tree reached the
# scan flops of the branch registers with 490 ps edges at the slow corner.
# The constraints come back before the timing repair.
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $slew_margin
read_sdc $flow_sdc
read_test_constraints
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[pnr_hold_options]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file [file join $dir congestion.rpt]

# Read the constraints again for the register nearest the mean, and report
read_sdc $flow_sdc
estimate_parasitics -global_routing
read_test_constraints
report_stage route_global
set overflow [report_overflow [file join $dir congestion.rpt]]
set worst [worst_slack max]
set out [open [file join [stage_dir route_global] report.txt] a]
puts $out "overflow $overflow gcell edges"
close $out
save_stage route_global

# Draw the overflow, and the share of tracks that the routes take, over
# the tiles and the PLL. A route without overflow writes no report.
if {![file exists [file join $dir congestion.rpt]]} {
  close [open [file join $dir congestion.rpt] w]
}
puts [exec $::env(PYTHON_EXE) [file join [file dirname [info script]] .. lib congestion_map.py] \
  [file join $dir congestion.rpt] [file join [stage_dir route_global] $design_name.def] \
  [file join $dir congestion.png] {*}$block_lefs]
write_guides [file join $dir route.guide]
set block [ord::get_db_block]
set die [$block getDieArea]
set route_pitches {}
lassign [split $signal_layers -] bottom_layer top_layer
set tech [ord::get_db_tech]
for {set level [[$tech findLayer $bottom_layer] getRoutingLevel]} {$level <= [[$tech findLayer $top_layer] getRoutingLevel]} {incr level} {
  set layer [$tech findRoutingLayer $level]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set pitch [expr {double([$die dy]) / [llength [$grid getGridY]] / [$tech getDbUnitsPerMicron]}]
    lappend route_pitches "[$layer getName]=$pitch:H"
  } else {
    set pitch [expr {double([$die dx]) / [llength [$grid getGridX]] / [$tech getDbUnitsPerMicron]}]
    lappend route_pitches "[$layer getName]=$pitch:V"
  }
}
puts [exec $::env(PYTHON_EXE) [file join [file dirname [info script]] route_usage.py] \
  [file join $dir route.guide] [file join [stage_dir route_global] $design_name.def] \
  [file join $dir usage.png] [join $route_pitches] {*}$block_lefs]

# Start detailed routing only on routes that fit and timing that is
# nearly met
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

# Repair what the extracted wires leave of hold and setup, above all in
# the test modes, whose crossings and scan links between the APB and core
# trees met hold by 8 ps on the global routes and missed it by up to 13 ps
# on the extracted wires. The repair routes its changes and extracts again,
# so the wires are checked once more after it.
pnr_routed_repair $setup_margin 0 $rcx_rules
detailed_route -check_only -output_drc [file join $dir drc.rpt]
set violations [count_markers [file join $dir drc.rpt]]
puts "route: $violations router violations after the repair on extracted wires"

# Count the signal nets with pins to join that have no wire
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "route: $unrouted signal nets without wire"

# Save before extraction, which drops the router's patches
save_stage route

# Time the extracted wires
extract_parasitics -ext_model_file $rcx_rules -for_timing
read_sdc $flow_sdc
read_test_constraints
report_stage route
report_clock_plan [file join $dir clock_plan.txt]
set out [open [file join $dir report.txt] a]
puts $out "overflow $overflow gcell edges after global route"
puts $out "router violations $violations"
puts $out "unrouted nets $unrouted"
close $out
