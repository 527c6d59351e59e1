# Cluster settings

set design_name stash_cluster
set flow_sdc constraints/stash_cluster/flow.sdc
set clock_period_ps 800
set scan_enable_port scan_en

# Tile and PLL views, the tile's from the tile flow's views and final stages
set tile_master stash_tile
set pll_master cluster_pll
set tile_build [file join [file dirname $build_dir] stash_tile]
set tile_gds [file join $tile_build final stash_tile.gds]
set block_lefs [list [file join $tile_build views stash_tile.lef] views/cluster_pll/cluster_pll.lef]
foreach corner {slow typical fast} pll_corner {ss tt ff} {
  set block_libs($corner) [list views/cluster_pll/cluster_pll_$pll_corner.lib \
    [file join $tile_build views stash_tile_$corner.lib]]
}
# A budget view of the tile in place of its slow view, for the stages
# that place and repair against the tile's own port budgets
if {[info exists ::env(TILE_BUDGET_VIEW)] && $::env(TILE_BUDGET_VIEW) ne ""} {
  set block_libs(slow) [list views/cluster_pll/cluster_pll_ss.lib $::env(TILE_BUDGET_VIEW)]
  puts "setup: the tile's budget view $::env(TILE_BUDGET_VIEW) stands for its slow view"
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

# Taps and the row-free margin around the tiles, x and y, the band along
# each tile's spine edge that holds no cells, and the half width of the
# cell-free squares at the spine corners of the lowest tiles, in um
set tap_distance 25
set macro_halo {1.08 1.08}
set tile_pin_lane 4.32
set foot_corner_keepout 6.0

# Top mesh on an assumed 40 um bump lattice for each of VDD and VSS
set bump_pitch 40.0
set top_strap_width 1.6
set m9_strap_width 3.2
set pll_strap_width 1.6

# Box along the south edge, depth and width, that holds each port's register
set south_register_depth 40.0
set south_register_band 24.0

# Clock trunks and trees: repeater spacing in um for the reference, test
# and APB clocks, hops in um for the tile and forwarded trunks and for the
# spine's delay, with the least delay in ps that a spine hop is taken to
# have, the cells, the spread of arrivals at the tile clock pins that the
# padding leaves and the skew of the spine's own tree, both in ps, within
# the top's 60 ps
set clock_repeater_spacing 100.0
set trunk_hop_spacing 50.0
set spine_hop_spacing 90.0
set spine_hop_delay_ps 40.0
set root_buffer BUFx16f_ASAP7_75t_L
set reference_buffer BUFx4_ASAP7_75t_L
set trunk_buffer BUFx12f_ASAP7_75t_L
set pad_buffer BUFx2_ASAP7_75t_L
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set trunk_tolerance_ps 10.0
set spine_skew_ps 30.0

# How far in ps the spine's registers are clocked before the tile's, at the
# slow corner. The paths that have slack to give run between the branch
# registers and the tiles (65 to 75 ps either way); those that have none are
# the inputs that go straight from a core port into its tile, whose budget
# counts from the spine's mean and whose tile view asks 126 ps of setup
# behind its clock pin, and the root gates' enables, whose registers are
# clocked by the spine some 500 ps after the gates. Both go as the tiles
# lag the spine.
set spine_lead_ps 20.0

# Test modes that the repairs time beside the function mode, at both
# corners. In shift and capture every register runs on the test clock, and
# the function mode's SDC times neither the crossings and scan links
# between the APB and core domains nor the reset ports, and gives the
# other ports' hold the 310 ps of the core tree, where the test clock's
# 500 ps carry 5% derates that no reconvergence takes back. Capture leaves
# the scan enable free, so it times the shift paths and the ports' hold
# that shift leaves out. The function mode must be named before its
# constraints are read, since naming the first mode clears them.
set test_modes {capture}
proc define_test_scenes {} {
  global test_modes sram_libs block_libs
  foreach mode $test_modes {
    set_mode $mode
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty [concat [set ::${corner}_libs] $sram_libs $block_libs($corner)]
    }
  }
  set_mode func
}

# Read the test modes' constraints, after the parasitics, since the port
# budgets count from the register nearest the mean arrival. The forwarded
# clock ports come off as in flow.sdc. So does the test-mode hold from the
# core ports into the tiles: it counts from that register with no
# reconvergence credit on the test clock's 500 ps, and the buffers that it
# asks take the function mode's setup on the same paths, which the tiles'
# input setup times leave none of; with them the route stopped at -20.7 ps.
# Sign-off still times these, and found them met in runs cluster-3 to
# cluster-5. Every other input's test-mode hold is repaired here: sign-off
# found the line data short by up to 19.8 ps at the fast corner in
# cluster-3, the egress requests by 21.0 ps and the handle into the
# descriptor compare by 10.0 ps in cluster-4, and a core port's request
# into the spine's wake logic by 19.6 ps in cluster-5.
proc tile_input_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "stash_tile"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL" && ![$iterm isClocked]} {
        lappend pins [$iterm getName]
      }
    }
  }
  if {[llength $pins] == 0} {
    error "tile_input_pins: no input pin of a tile found"
  }
  return $pins
}
#
# The handle compare's window is the narrowest of the top, and there the
# two extractions disagree most: in run cluster-8 sign-off read the
# compare's hold in shift at the fast corner 7 to 8 ps worse than the flow
# (hit_register[15]: -3.6 ps against +4.3 ps) and its setup in the
# function mode at the slow corner 5.3 ps better (hit_register[0]: +5.8 ps
# against +0.5 ps). The flow times those registers' clock pins with these
# uncertainties in place of the clocks' 8 ps of hold and 25 ps of setup,
# so that its repairs place the compare where sign-off wants it.
set compare_clock_pins {u_translate.hit_register[*]$_DFF_P_/CLK}
set compare_hold_uncertainty 17
set compare_setup_uncertainty 21
proc compare_clock_pins {} {
  set pins [get_pins $::compare_clock_pins]
  if {[llength $pins] != 16} {
    error "compare_clock_pins: [llength $pins] clock pins match $::compare_clock_pins, 16 wanted"
  }
  return $pins
}
#
# The ECO stage times that hold too (tile_hold 1): in run cluster-9 sign-off
# found core7_desc_ready into tile 7 short by 3.9 ps in shift and capture
# at the fast corner. There the routed wires are final, and the core ports'
# setup keeps flow.sdc's 20 ps margin, so that the ECO's hold buffers
# take only the setup that sign-off does not need. In cluster-10 that left
# core6_desc_ready into tile 6 at 0.0 ps, so the ECO times those inputs
# with 16 ps of that margin, against the 14.2 ps that cluster-4 measured.
# In cluster-11 sign-off read 16.8 ps there (core5_desc_ready into tile 5,
# -0.8 ps of setup at the slow corner, with +2.5 ps of hold left in the
# test modes at the fast corner), so the ECO takes 18 ps.
set eco_port_setup_margin 18
#
# The ECO's hold margin (eco_hold_margin below) came from the handle
# compare's offset in cluster-5, before the compare had an uncertainty of
# its own, so in the ECO the two together asked 14 ps more hold there than
# the clocks' 8 ps, against the 4.3 to 7.9 ps by which sign-off read that
# hold worse than the flow (cluster-14 and cluster-8). In cluster-14 the
# ECO then left hit_register[7] and [10] untouched at -6.6 and -6.4 ps in
# its view, since one buffer took more setup than they had, and sign-off
# read -1.7 ps on [10]. The ECO therefore takes the hold margin off the
# compare's uncertainty.
#
# dist_valid, which enables all of u_ingress.line_data, read 5.1 ps less
# setup at sign-off than in the flow in cluster-14 (-2.7 ps against
# +2.4 ps at u_ingress.line_data[351] and its neighbours), and some 13 ps
# less in cluster-15, whose ECO alone had a 5 ps margin there: sign-off
# put the register at the mean clock arrival 26 ps later than the layout
# (567.2 ps against 541.1 ps at the slow corner), and that early-leaf
# register only 6.8 ps later. The same margin in flow.sdc from placement
# on (run cluster-16) left the global route 39.6 ps short on other input
# paths, so only the ECO, on the final wires, times dist_valid 15 ps later.
set eco_valid_setup_margin 15
proc read_test_constraints {{tile_hold 0}} {
  global test_modes flow_sdc compare_hold_uncertainty compare_setup_uncertainty
  global core_outside core_inputs eco_port_setup_margin eco_hold_margin eco_valid_setup_margin
  set tile_inputs [get_pins [tile_input_pins]]
  set compare_pins [compare_clock_pins]
  set compare_hold [expr {$tile_hold ? $compare_hold_uncertainty - $eco_hold_margin : $compare_hold_uncertainty}]
  foreach mode $test_modes {
    read_sdc -mode $mode [file join [file dirname $flow_sdc] $mode.sdc]
    set_mode $mode
    set_false_path -to [get_ports {fwd_clk_south fwd_clk_core[*]}]
    if {!$tile_hold} {
      set_false_path -hold -from [get_ports -filter "direction == input" {core*_*}] -to $tile_inputs
    }
    set_clock_uncertainty -hold $compare_hold $compare_pins
  }
  set_mode func
  set_clock_uncertainty -setup $compare_setup_uncertainty $compare_pins
  if {$tile_hold} {
    set_input_delay {*}$core_outside -max [expr {280 + $eco_port_setup_margin}] $core_inputs
    set_input_delay {*}$core_outside -max [expr {360 + $eco_valid_setup_margin}] [get_ports dist_valid]
  }
}

# Window around the mean clock arrival at the top's registers within which
# each forwarded clock must reach its port, in ps (Interface Specification,
# section Forwarded clocks)
set forwarded_window_ps 60

# Distance in um of the west and east clock lanes from the spine's centre
set clock_lane_offset 6.0

# Most load on the PLL output, in fF
set pll_output_limit_ff 8.0

# Placement, with repairs that keep slews 40% under Liberty's 320 ps. At a
# density of 0.6 the placer packed the branch registers and bus logic in
# bands against the tile edges, where the vertical layers of the global
# route ran over capacity, and left the middle of the spine nearly empty.
# The cells take under a tenth of the spine and the foot, so the top places
# them loosely, which spreads the bands toward the middle.
set place_density 0.33
set slew_margin 40

# Repair margins after the tree, in ps. Sign-off has read hold at the fast
# corner up to 8 ps worse than the flow's own extraction, and a wider
# margin padded the ends of the handle compare, whose setup has no slack
# to give. That compare, from the dist_handle ports into
# u_translate.hit_register, has the narrowest window: in run cluster-6 the
# route left it +0.7 ps of setup in the function mode at the slow corner
# and -0.8 ps of hold in shift at the fast corner, where the test clock's
# derates take some 20 ps more than the core clock's. The setup margin
# has the repair speed such paths up beyond zero, so that the hold repair
# has slack to pad them with. 10 ps (cluster-8) left sign-off 5.8 ps of
# setup there and -3.6 ps of hold, some 9 ps at the slow corner short of
# the room that the hold buffers take.
set setup_margin 20
set hold_margin 8

# Margins of the ECO stage on the routed top, in ps. On the handle compare
# in shift at the fast corner sign-off read hold some 4 ps worse than the
# flow's extraction (run cluster-5: -6.2 ps against -2.5 ps), and setup at
# the slow corner some 2 ps better, so the ECO pads hold to 5 ps and lets
# setup go down to zero.
set eco_setup_margin 0
set eco_hold_margin 5

# Options of the router beyond OpenROAD's commands, where the make file
# names a file of them
proc pnr_tree_options {skew} {
  return {}
}
proc pnr_hold_options {} {
  return {}
}
proc pnr_estimate_rules {rules} {
}
proc pnr_routed_repair {setup_margin hold_margin rules} {
  puts "route: no repair on extracted wires without the router's options"
}
if {[info exists ::env(PNR_OPTIONS)]} {
  source $::env(PNR_OPTIONS)
}

# Global routing capacity kept back for detailed routing. M7 carries the
# vertical buses of the spine and runs free over the tiles, with no pins to
# reach below it in the spine, so it keeps back less. The spine's buses
# also fill the other vertical layers, M3 and M5, where 25% kept back left
# single edges one track over at the spine's edges and the tile corners,
# with free tracks beside them; these keep back 22%.
set route_adjustments {M2 0.25 M3 0.22 M4 0.25 M5 0.22 M6 0.25 M7 0.10}

# Least setup slack after global route, in ps, and most gcell edges over
# the adjusted capacity, with which detailed routing starts. The global
# route of this top ends with none to five edges one track over the
# adjusted capacity, all with free tracks beside them, at the spine's edges
# and the corner of tile 0 where the foot's buses turn up; which edges
# and how many changes with every small change of the netlist, and no
# density, lane, keep-out or adjustment cleared them for good. Detailed
# routing has cleared them every time, with no violation left.
set route_start_slack -20
set route_overflow_limit 5

# Scan chains of the spine's own flops. Chains 0 to 31 run through the
# tiles and are wired in the RTL.
set scan_chain_inputs [lmap bit {32 33 34 35} {format "scan_in\[%d\]" $bit}]
set scan_chain_outputs [lmap bit {32 33 34 35} {format "scan_out\[%d\]" $bit}]
