# Tile settings

set design_name stash_tile
set flow_sdc constraints/stash_tile/flow.sdc
set clock_period_ps 800
set scan_enable_port scan_en

# Outline in um. The height holds four 46.8 um macro rows on a 2.16 um grid
# (rows and M4 tracks), 195 um as planned once snapped. The width brings the
# macros and the placed cells (scan flops, taps and port buffers included)
# to the 62% utilization target.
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
