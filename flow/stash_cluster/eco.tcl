# Cluster ECO stage: the last repair of the routed top, on its extracted
# wires, in a stage of its own so that it starts from the saved route

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $block_dir setup.tcl]
source [file join $block_dir clock_report.tcl]

read_views {slow fast}
load_stage route
set_mode func
read_constraints
pnr_estimate_rules $rcx_rules
set ::clock_tree_built 1
read_sdc $flow_sdc
define_test_scenes
set dir [stage_dir eco]
file mkdir $dir

# Time the routed wires as the route stage left them
extract_parasitics -ext_model_file $rcx_rules -for_timing
read_sdc $flow_sdc
read_test_constraints 1
puts "eco: before the repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on the extracted wires, with the margins of setup.tcl's ECO
# paragraph. The repair routes its changes and extracts again.
pnr_routed_repair $eco_setup_margin $eco_hold_margin $rcx_rules

# The changed wires against the rules, and the nets left without wire
detailed_route -check_only -output_drc [file join $dir drc.rpt]
set violations [count_markers [file join $dir drc.rpt]]
puts "eco: $violations router violations after the repair"
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "eco: $unrouted signal nets without wire"
if {$violations > 0 || $unrouted > 0} {
  error "eco: the repair left $violations router violations and $unrouted nets without wire"
}

# Save before extraction, which drops the router's patches
save_stage eco

# Time the extracted wires
extract_parasitics -ext_model_file $rcx_rules -for_timing
read_sdc $flow_sdc
read_test_constraints 1
report_stage eco
report_clock_plan [file join $dir clock_plan.txt]
set out [open [file join $dir report.txt] a]
puts $out "router violations $violations"
puts $out "unrouted nets $unrouted"
close $out
