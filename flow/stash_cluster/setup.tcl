# Cluster settings

set design_name stash_cluster
set flow_sdc constraints/stash_cluster/func.sdc
set clock_period_ps 800
set scan_enable_port scan_en

# Tile and PLL views. The tile LEF is the abstract of its latest layout,
# and its Liberty joins once the tile flow writes one.
set tile_master stash_tile
set pll_master cluster_pll
set tile_lef [file join $build_dir views stash_tile.lef]
if {[info exists ::env(TILE_LEF)] && $::env(TILE_LEF) ne ""} {
  set tile_lef $::env(TILE_LEF)
}
set block_lefs [list $tile_lef views/cluster_pll/cluster_pll.lef]
set block_libs(slow) [list views/cluster_pll/cluster_pll_ss.lib]
set block_libs(typical) [list views/cluster_pll/cluster_pll_tt.lib]
set block_libs(fast) [list views/cluster_pll/cluster_pll_ff.lib]
foreach corner {slow typical fast} variable {TILE_SLOW_LIB TILE_TYPICAL_LIB TILE_FAST_LIB} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend block_libs($corner) $::env($variable)
  }
}

# Outline around the tiles, in um
set spine_width 80.0
set edge_strip 10.0
set north_strip 10.0
set row_channel 10.0
set foot_height 60.0
set core_margin 0.54

# PLL keep-out and its blocked routing layers
set pll_keepout 6.0
set pll_route_blockage_layers {M1 M2 M3 M4 M5 M6}

# Pins: the south edge on vertical layers, the side edges on horizontal ones
set south_pin_layers {M5 M7}
set side_pin_layers {M4 M6}

# Routing layers: signals up to M7, the supplies on M8 and M9
set signal_layers M2-M7
set clock_layers M4-M7

# Taps and the row-free margin around the tiles, x and y
set tap_distance 25
set macro_halo {1.08 1.08}

# Top mesh on an assumed 40 um bump lattice for each of VDD and VSS
set bump_pitch 40.0
set top_strap_width 1.6
set pll_strap_width 1.6

# Box along the south edge, depth and width, that holds each port's register
set south_register_depth 40.0
set south_register_band 24.0

# Clock trunks and trees: repeater spacing in um, cells, and the spread of
# arrivals at the tile clock pins that the trunk padding leaves
set clock_repeater_spacing 100.0
set reference_buffer BUFx4_ASAP7_75t_L
set trunk_buffer BUFx12f_ASAP7_75t_L
set pad_buffer BUFx2_ASAP7_75t_L
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set trunk_tolerance_ps 10.0

# Clock insertion delay inside the tile, from its own tree, in ps
set tile_clock_insertion_ps 0.0

# Placement, with repairs that keep slews 40% under Liberty's 320 ps
set place_density 0.60
set slew_margin 40
