# Tile settings

set design_name stash_tile
set flow_sdc constraints/stash_tile/flow.sdc
set clock_period_ps 800
set scan_enable_port scan_en
set scan_chain_inputs [bus_bits scan_in 4]
set scan_chain_outputs [bus_bits scan_out 4]

# Outline in um. The height holds four 46.8 um macro rows on a 2.16 um grid
# (rows and M4 tracks), 195 um as planned once snapped. The width, 257.472 um
# (596 times 0.432 um, common to the site and the M5 pitch), gives the 62%
# utilization target. With the read-mux bands and the M6 adjustment the
# global route leaves a few dozen edges one track over in the logic
# columns, which detailed routing clears.
set utilization_target 62
set die_width 257.472
set die_height 194.4
set core_margin 1.08
set die_area [list 0 0 $die_width $die_height]
set core_area [list $core_margin $core_margin \
  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# Routing layers M1 to M6, with M1 inside the cells only
set signal_layers M2-M6
set clock_layers M4-M6

# Taps and the row-free margin around macros, x and y
set tap_distance 25
set macro_halo {1.08 0.54}

# Placement, with repairs that keep slews 40% under Liberty's 320 ps
set place_density 0.60
set slew_margin 40

# Box along the edge, depth and height, that holds each port's register
set port_register_box {12 24}

# Views of no other block
set block_lefs {}

# Repair margins after the tree, in ps. The hold margin covers the few ps
# by which flat timing at the top reads a block's hold worse.
set setup_margin 0
set hold_margin 10

# Global routing capacity kept back for detailed routing. Over the macros
# the crossing buses run straight on M6, which the router fills more fully
# than the crowded logic columns, so M6 keeps back less.
set route_adjustments {M2-M5 0.25 M6 0.10}

# Least setup slack after global route, in ps, and most gcell edges over
# the adjusted capacity, with which detailed routing starts. The global
# router leaves a few dozen edges one track over, all with free tracks, at
# the macro pin edges and across the middle of the logic columns, where
# every bit's two read buses and its write bus pass (1,536 nets against
# about 1,640 adjusted tracks); no adjustment or width within the top's
# plan clears them.
set route_start_slack -20
set route_overflow_limit 60
