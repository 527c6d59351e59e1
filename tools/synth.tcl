# Block synthesis

lassign $argv design_top out_dir sdc_file threads
set rtl_files [lrange $argv 4 end]
source flow/lib/views.tcl
file mkdir $out_dir
set_thread_count $threads

# Read the slow corner, cells first so that they set the units
foreach lib $slow_libs {
  read_liberty $lib
}
foreach lib [concat $sram_libs [expr {[info exists ::env(SYNTH_EXTRA_LIBS)] ? $::env(SYNTH_EXTRA_LIBS) : ""}]] {
  read_liberty $lib
}
set_dont_use $dont_use_cells
read_lef $tech_lef
read_lef $cell_lefs
read_lef $sram_lefs
source $rc_tcl

# Keep every register of the RTL under its own name and polarity, so that
# the sign-off RTL check and the equivalence proof pair them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Blocks hardened apart stay boxes
foreach module [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}] {
  read_rtl -blackbox $module
}

# Keep the modules whose borders the floorplan relies on, such as a read
# mux that must stay within its logic column
foreach module [expr {[info exists ::env(SYNTH_KEEP_MODULES)] ? $::env(SYNTH_KEEP_MODULES) : ""}] {
  set_keep_hierarchy $module
}

# Parameters of the top for a build at another size, such as TILES=4
foreach parameter [expr {[info exists ::env(SYNTH_PARAMETERS)] ? $::env(SYNTH_PARAMETERS) : ""}] {
  read_rtl -parameter $parameter
}
read_rtl -top $design_top $rtl_files
link_design $design_top

# Keep the instantiated clock gates, also those held open
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}
puts "synthesis: [llength $clock_gates] clock gates kept"

read_sdc -read_dir /opt/signoff $sdc_file

# Aim 5% beyond the layout's derate, for the long wires around the macros
# and the scan flops' longer setup, which synthesis does not see
set_layout_estimate -figures {derate 0.05}
synthesize -effort high

# Write the netlist and its reports
write_netlist -flat $out_dir/$design_top.v
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_results
