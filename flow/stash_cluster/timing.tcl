# Cluster hand-off timing

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $block_dir setup.tcl]

# Load the final layout in a session of its own, so that none of the
# flow's margins and compare uncertainties carry over into these figures
read_views {slow fast}
load_stage final
set_mode func
source $rc_tcl
set ::clock_tree_built 1
set sdc_dir [file dirname $flow_sdc]
read_sdc [file join $sdc_dir func.sdc]

# Name both test modes, at both corners, where the repairs time capture alone
set handoff_modes {shift capture}
foreach mode $handoff_modes {
  set_mode $mode
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty [concat [set ${corner}_libs] $sram_libs $block_libs($corner)]
  }
}
set_mode func
set dir [stage_dir timing]
file mkdir $dir

# Extract the routed wires, then read each mode's hand-off SDC, since the
# port budgets count from the register nearest the mean clock arrival.
# The forwarded clock ports come off, as in flow.sdc, because the router's
# timer reports their falling edges as data where sign-off's reports no path.
extract_parasitics -ext_model_file $rcx_rules -for_timing
read_sdc [file join $sdc_dir func.sdc]
set_false_path -to [get_ports {fwd_clk_south fwd_clk_core[*]}]
foreach mode $handoff_modes {
  read_sdc -mode $mode [file join $sdc_dir $mode.sdc]
  set_mode $mode
  set_false_path -to [get_ports {fwd_clk_south fwd_clk_core[*]}]
}
set_mode func

# Report, with the final stage's routing counts
report_stage timing
report_hold_ends
set final_report [open [file join [stage_dir final] report.txt]]
set routing_lines [regexp -all -inline -line {^(?:router violations|unrouted nets) .*$} [read $final_report]]
close $final_report
if {[llength $routing_lines] != 2} {
  error "timing: the final report holds [llength $routing_lines] of its two routing lines"
}
set out [open [file join $dir report.txt] a]
puts $out [join $routing_lines \n]
close $out
