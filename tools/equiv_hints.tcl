# Synthesis with its stages kept

# Run the flow's own synthesis script, with the stages that guide the proof
# written beside its netlist. The stages do not change the netlist.
rename synthesize synthesize_flow
proc synthesize {args} {
  synthesize_flow {*}$args -stages [file join [lindex $::argv 1] stages]
}
source tools/synth.tcl
