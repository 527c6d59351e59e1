# Finishing stage

source [file join [file dirname [info script]] common.tcl]
source [file join $block_dir setup.tcl]

read_views {slow fast}
load_stage route
read_constraints
set ::clock_tree_built 1
read_sdc $flow_sdc
set dir [stage_dir final]
file mkdir $dir

# Fill the gaps in the rows with spacer cells of every flavour, since a gap
# takes the implant of its neighbours. Decap cells carry metal of their own
# that can come too close to the routed wires.
set fill_cells {}
foreach flavor {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check the grid, and that the SRAMs' supply pins reach it
check_supplies {VDD VSS}

# Check the wires against the rules with the fill in place
detailed_route -check_only -output_drc [file join $dir drc.rpt]
set violations [count_markers [file join $dir drc.rpt]]
puts "final: $violations router violations"

# Write the database, the DEF and the netlist without the fill
save_stage final
write_verilog -remove_cells $fill_cells [file join $dir $design_name.v]
puts "final: wrote [file join $dir $design_name.v]"

# Stream out, with the cells' own layouts merged in. The SRAM macros have
# no layout in the kit and stay empty.
set cell_gds [lmap flavor {R L SL} {file join $platform_dir gds asap7sc7p5t_28_${flavor}_220121a.gds}]
puts [exec $::env(PYTHON_EXE) [file join [file dirname [info script]] gds_merge.py] \
  --def [file join $dir $design_name.def] \
  --top $design_name \
  --tech [file join $platform_dir KLayout asap7.lyt] \
  --lef $tech_lef {*}[concat $cell_lefs $sram_lefs $block_lefs] \
  --gds {*}$cell_gds \
  --allow-empty {fakeram7_.*} \
  --out [file join $dir $design_name.gds] 2>@1]

# Time the extracted wires
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_clock_tree final routed
report_stage final
set out [open [file join $dir report.txt] a]
puts $out "router violations $violations"
close $out
