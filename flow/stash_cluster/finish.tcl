# Cluster finishing stage

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $block_dir setup.tcl]
source [file join $block_dir clock_report.tcl]

read_views {slow fast}
load_stage eco
set_mode func
read_constraints
pnr_estimate_rules $rcx_rules
set ::clock_tree_built 1
read_sdc $flow_sdc
define_test_scenes
set dir [stage_dir final]
file mkdir $dir

# Fill the gaps in the rows with spacer cells of every flavour, since a gap
# takes the implant of its neighbours
set fill_cells {}
foreach flavor {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check the grid of each supply, and that the tiles' and the PLL's supply
# pins reach it
check_supplies {VDD VSS VDD_PLL}

# Check the wires against the rules with the fill in place
detailed_route -check_only -output_drc [file join $dir drc.rpt]
set violations [count_markers [file join $dir drc.rpt]]
puts "final: $violations router violations"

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
puts "final: $unrouted signal nets without wire"

# Write the database, the DEF and the netlist without the fill
save_stage final
write_verilog -remove_cells $fill_cells [file join $dir $design_name.v]
puts "final: wrote [file join $dir $design_name.v]"

# Stream out with the cells' and the tiles' own layouts merged in. The
# SRAM macros have no layout in the kit, and the PLL is a black box whose
# area stays empty but for the top's own wires above its obstruction.
set cell_gds [lmap flavor {R L SL} {file join $platform_dir gds asap7sc7p5t_28_${flavor}_220121a.gds}]
puts [exec $::env(PYTHON_EXE) [file join $block_dir gds_merge.py] \
  --def [file join $dir $design_name.def] \
  --top $design_name \
  --tech [file join $platform_dir KLayout asap7.lyt] \
  --lef $tech_lef {*}[concat $cell_lefs $sram_lefs $block_lefs] \
  --gds {*}$cell_gds \
  --block-gds $tile_gds \
  --allow-empty "fakeram7_.*|$pll_master" \
  --out [file join $dir $design_name.gds] 2>@1]

# Time the extracted wires
extract_parasitics -ext_model_file $rcx_rules -for_timing
read_sdc $flow_sdc
read_test_constraints 1
report_stage final
report_clock_plan [file join $dir clock_plan.txt]
set out [open [file join $dir report.txt] a]
puts $out "router violations $violations"
puts $out "unrouted nets $unrouted"
close $out
