# Tile constraints for synthesis and layout

# The functional clock with the scan enable left free, so that repair also
# sees the shift paths and pads them for hold. The sign-off modes then hold
# the enable by case analysis.
set clock core_clk
create_clock -name core_clk -period 800 [get_ports clk]

set scan_budget 400
source constraints/stash_tile/interfaces.sdc

# The ready inputs from the cores reach the heads of the tile's queues
# through some 300 ps of logic, and the setup that the tile then asks at
# those pins falls on the top's side of the budget, where the port buffer
# and the test modes' hold buffers share it: in runs cluster-10 and
# cluster-11 the top met setup or the test modes' hold at the fast corner
# on core_desc_ready within a ps of zero. The tile had 118 ps (flow) of
# setup on it and 88 ps on core_rsp_ready, so the layout times them
# 140 ps later, and speeds up those paths for the top.
set ready_setup_margin 140
set_input_delay {*}$outside -max [expr {320 + $ready_setup_margin}] [get_ports {core_desc_ready core_rsp_ready}]

# The scan enable switches only between shift and capture at the 10 ns test
# clock, so its setup at the functional clock is no requirement. Capture
# times it against the test clock, and its hold stays timed here.
set_false_path -setup -from [get_ports scan_en]
