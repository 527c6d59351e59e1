# Placement stage

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join $block_dir setup.tcl]

read_views slow
load_stage floorplan
read_constraints

# Buffer the ports, so that every pin that switches has its own driver
buffer_ports -inputs -outputs

# Spread the cells
global_placement -timing_driven -routability_driven -density $place_density

# Refine with the block's own regions, where it has any
if {[file exists [file join $block_dir place.tcl]]} {
  source [file join $block_dir place.tcl]
}

# Stitch the scan chains by location, where the block names its chain ports
if {[info exists scan_chain_inputs]} {
  stitch_scan_chains $scan_chain_inputs $scan_chain_outputs
}

# Buffer the inputs that are still bare
buffer_bare_inputs

# Repair slew, capacitance and fanout, then legalize. The slew margin keeps
# long wires off weak cells, whose slow edges would lengthen the setup time
# of the scan flops they reach.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
detailed_placement
estimate_parasitics -placement
puts "place: before setup repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 10 -format end

# Size and buffer the late paths against ideal clocks. Synthesis leaves
# single-drive gates on the read paths that cross a logic column, which the
# placed wires make late.
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place
save_stage place
