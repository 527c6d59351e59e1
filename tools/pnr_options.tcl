# Router options beyond OpenROAD's

# Bound the skew of a tree that the router builds, which it otherwise spends
# on timing
proc pnr_tree_options {skew} {
  return [list -max_skew $skew]
}

# Pad only the hold ends under the margin, as OpenROAD's repair does. The
# router also keeps slack in hand at ends that meet the margin, which took
# some 15,000 buffers at the top's core output ports.
proc pnr_hold_options {} {
  return -hold_missed_only
}

# Have the router's wire estimates foretell extraction by the kit's rules.
# Without them its estimates put the top's clock latency 50 to 65 ps above
# the extracted one, on the trunks and the spine's tree unequally.
proc pnr_estimate_rules {rules} {
  set_extraction_rules_file $rules
}

# Repair setup and hold on the extracted wires of the routed database, with
# the router's own command, which routes its changes and extracts again.
# With ECO_HOLD_MISSED_ONLY set, its hold repair pads only the ends under the
# margin: without that it padded every core-port input of the tiles in run
# cluster-21, 616 buffers for 65 ends, where 64 buffers mended them.
proc pnr_routed_repair {setup_margin hold_margin rules} {
  set hold_args {}
  if {[info exists ::env(ECO_HOLD_MISSED_ONLY)] && $::env(ECO_HOLD_MISSED_ONLY) eq "1"} {
    set hold_args [list -hold_args [pnr_hold_options]]
  }
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin {*}$hold_args \
    -extract_args [list -ext_model_file $rules]
}

# Keep nets to a range of routing layers, which the router's repairs pass on
# to the buffers that they add on them
proc pnr_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Write the layer range of each net that has one, with the router's verdict
proc pnr_report_net_layers {file} {
  report_net_routing > $file
}
