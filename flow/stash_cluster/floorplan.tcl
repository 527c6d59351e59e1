# Cluster floorplan

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]
source [file join $block_dir setup.tcl]

# Read the views and the netlist
read_views slow
read_verilog $::env(NETLIST)
link_design $design_name

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc gcd {a b} {
  while {$b != 0} {
    set r [expr {$a % $b}]
    set a $b
    set b $r
  }
  return $a
}

proc lcm {a b} {
  return [expr {$a / [gcd $a $b] * $b}]
}

# Placement grid of a macro in DBU: the site width across, and the pitch of
# every layer that its signal pins use, so that the pins land on tracks
proc macro_grid {master base_x base_y} {
  set grid_x $base_x
  set grid_y $base_y
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set grid_y [lcm $grid_y [$layer getPitchY]]
        } else {
          set grid_x [lcm $grid_x [$layer getPitchX]]
        }
      }
    }
  }
  return [list $grid_x $grid_y]
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "site $name not found"
}

# Read sizes from the views
set site [find_site $place_site]
set site_width [$site getWidth]
set row_height [$site getHeight]

set tile [$db findMaster $tile_master]
if {$tile eq "NULL"} {
  error "no LEF view of $tile_master"
}
set tile_width [um [$tile getWidth]]
set tile_height [um [$tile getHeight]]
lassign [macro_grid $tile $site_width 1] tile_grid_x tile_grid_y
set tile_grid_x [um $tile_grid_x]
set tile_grid_y [um $tile_grid_y]

set pll [$db findMaster $pll_master]
if {$pll eq "NULL"} {
  error "no LEF view of $pll_master"
}
set pll_width [um [$pll getWidth]]
set pll_height [um [$pll getHeight]]
lassign [macro_grid $pll $site_width 1] pll_grid_x pll_grid_y
set pll_grid_x [um $pll_grid_x]
set pll_grid_y [um $pll_grid_y]

puts "floorplan: tile $tile_master [format %.3f $tile_width] x [format %.3f $tile_height] um, grid $tile_grid_x x $tile_grid_y um"
puts "floorplan: PLL $pll_master [format %.3f $pll_width] x [format %.3f $pll_height] um, grid $pll_grid_x x $pll_grid_y um"

# Find the tiles by their master, and their count from the netlist. Generate
# blocks put a prefix on the names of the tiles above the smallest build.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master && [regexp {u_tile([0-9]+)$} [$inst getName] -> index]} {
    set tile_inst($index) $inst
  }
}
set tiles [array size tile_inst]
for {set index 0} {$index < $tiles} {incr index} {
  if {![info exists tile_inst($index)]} {
    error "tile $index missing among $tiles instances of $tile_master"
  }
}

# Derive columns and rows from the tile outline
set tile_rows [expr {($tiles + 1) / 2}]
set west_x [snap_up $edge_strip $tile_grid_x]
set east_x [snap_up [expr {$west_x + $tile_width + $spine_width}] $tile_grid_x]
set spine_left [expr {$west_x + $tile_width}]
set spine_right $east_x
set spine_center [expr {($spine_left + $spine_right) / 2.0}]

set row_y [list [snap_up $foot_height $tile_grid_y]]
for {set row 1} {$row < $tile_rows} {incr row} {
  set below [lindex $row_y end]
  lappend row_y [snap_down [expr {$below + $tile_height + $row_channel}] $tile_grid_y]
}

# Size the die
set site_um [um $site_width]
set row_um [um $row_height]
set die_width [snap_up [expr {$east_x + $tile_width + $west_x}] $site_um]
set die_height [snap_up [expr {[lindex $row_y end] + $tile_height + $north_strip}] $row_um]
set core_left [snap_up $core_margin $site_um]
set core_bottom [snap_up $core_margin $row_um]
set core_right [snap_down [expr {$die_width - $core_margin}] $site_um]
set core_top [snap_down [expr {$die_height - $core_margin}] $row_um]

puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um for $tiles tiles in $tile_rows rows"
puts "floorplan: spine [format %.3f $spine_left] to [format %.3f $spine_right] um, centre [format %.3f $spine_center]"

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] \
  -site $place_site
source $tracks_tcl
read_constraints

# Place the tiles in mirrored pairs
for {set index 0} {$index < $tiles} {incr index} {
  set name [$tile_inst($index) getName]
  set row [expr {$index / 2}]
  if {$index % 2 == 0} {
    set orient MY
    set x $west_x
  } else {
    set orient R0
    set x $east_x
  }
  place_macro -macro_name $name -location [list $x [lindex $row_y $row]] -orientation $orient
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} {
    continue
  }
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Report the channels between tile rows
for {set row 1} {$row < $tile_rows} {incr row} {
  set channel [expr {[lindex $row_y $row] - [lindex $row_y [expr {$row - 1}]] - $tile_height}]
  puts [format "floorplan: channel between rows %d and %d is %.3f um" [expr {$row - 1}] $row $channel]
}

# Place the PLL at the centre of the built rows
set rows_bottom [lindex $row_y 0]
set rows_top [expr {[lindex $row_y end] + $tile_height}]
set pll_center_y [expr {($rows_bottom + $rows_top) / 2.0}]

# Mirror the PLL if its LEF has the pins on the north side
set pin_y_sum 0
set pin_count 0
foreach mterm [$pll getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$mterm getBBox]
  set pin_y_sum [expr {$pin_y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
  incr pin_count
}
set pll_orient R0
if {$pin_count > 0 && $pin_y_sum / $pin_count > [$pll getHeight] / 2.0} {
  set pll_orient MX
}

set pll_x [snap_down [expr {$spine_center - $pll_width / 2.0}] $pll_grid_x]
set pll_y [snap_down [expr {$pll_center_y - $pll_height / 2.0}] $pll_grid_y]
set pll_inst [$block findInst u_pll]
if {$pll_inst eq "NULL"} {
  error "PLL instance u_pll not found"
}
place_macro -macro_name u_pll -location [list $pll_x $pll_y] -orientation $pll_orient
set pll_box [$pll_inst getBBox]
set pll_llx [um [$pll_box xMin]]
set pll_lly [um [$pll_box yMin]]
set pll_urx [um [$pll_box xMax]]
set pll_ury [um [$pll_box yMax]]
puts [format "floorplan: u_pll %s at (%.3f, %.3f) to (%.3f, %.3f)" $pll_orient $pll_llx $pll_lly $pll_urx $pll_ury]
puts [format "floorplan: passage beside the PLL %.3f um on each side" [expr {$pll_llx - $spine_left}]]

# Keep cells out of the ring around the PLL. The halo cuts the rows for the
# taps and the blockage keeps the placer out.
set keepout [expr {round($pll_keepout * $dbu)}]
odb::dbBox_create $pll_inst $keepout $keepout $keepout $keepout
odb::dbBlockage_create $block \
  [expr {round(($pll_llx - $pll_keepout) * $dbu)}] [expr {round(($pll_lly - $pll_keepout) * $dbu)}] \
  [expr {round(($pll_urx + $pll_keepout) * $dbu)}] [expr {round(($pll_ury + $pll_keepout) * $dbu)}]

# Align the core ports with the tile's core-port pins
set pinned {}
for {set index 0} {$index < $tiles} {incr index} {
  set inst $tile_inst($index)
  set west [expr {$index % 2 == 0}]
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![string match core_* $pin_name]} {
      continue
    }
    set port_name "core${index}_[string range $pin_name 5 end]"
    set box [$iterm getBBox]
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
    set length [um [expr {[$box xMax] - [$box xMin]}]]
    set width [um [expr {[$box yMax] - [$box yMin]}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$west} {
      set x [expr {$length / 2.0}]
    } else {
      set x [expr {$die_width - $length / 2.0}]
    }
    place_pin -pin_name $port_name -layer [$layer getName] -location [list $x $y] \
      -pin_size [list $length $width] -force_to_die_boundary
    lappend pinned $port_name
  }
}
puts "floorplan: [llength $pinned] core-port pins aligned with the tiles"

# Place each forwarded core clock on a free track beside its tile's core port
proc free_track {layer_name side wanted occupied} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set pitch [um [lindex [$grid getGridPatternY 0] 2]]
  set origin [um [lindex [$grid getGridPatternY 0] 0]]
  set start [expr {$origin + round(($wanted - $origin) / $pitch) * $pitch}]
  for {set step 0} {$step < 2000} {incr step} {
    foreach y [list [expr {$start + $step * $pitch}] [expr {$start - $step * $pitch}]] {
      set clear 1
      foreach taken $occupied {
        if {abs($taken - $y) < 3 * $pitch} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $y
      }
    }
  }
  error "no free $layer_name track near $wanted on the $side edge"
}

for {set index 0} {$index < $tiles} {incr index} {
  set inst $tile_inst($index)
  set west [expr {$index % 2 == 0}]
  set occupied {}
  set low 1e9
  set high -1e9
  foreach iterm [$inst getITerms] {
    if {![string match core_* [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend occupied $y
    set low [expr {min($low, $y)}]
    set high [expr {max($high, $y)}]
  }
  set y [free_track [lindex $side_pin_layers 0] [expr {$west ? "west" : "east"}] \
    [expr {($low + $high) / 2.0}] $occupied]
  set length 0.5
  set x [expr {$west ? $length / 2.0 : $die_width - $length / 2.0}]
  set port_name "fwd_clk_core\[$index\]"
  place_pin -pin_name $port_name -layer [lindex $side_pin_layers 0] -location [list $x $y] \
    -pin_size [list $length 0.024] -force_to_die_boundary
  lappend pinned $port_name
}

# Put the ports of unbuilt tiles on their side edges. The port list keeps
# all eight core ports whatever the tile count.
for {set index $tiles} {$index < 8} {incr index} {
  set side [expr {$index % 2 == 0 ? "left" : "right"}]
  set names [list "fwd_clk_core\[$index\]"]
  foreach bterm [$block getBTerms] {
    if {[string match "core${index}_*" [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  set_io_pin_constraint -pin_names $names -region $side:*
}

# Put the clock ports and the core reset under the spine centre, below the
# PLL and the reset synchronizer that serves the whole spine
set clock_ports {ref_clk test_clk fwd_clk_south rst_n}
set x [expr {$spine_center - 2.0}]
foreach port_name $clock_ports {
  place_pin -pin_name $port_name -layer [lindex $south_pin_layers 0] -location [list $x 0.25] \
    -pin_size [list 0.024 0.5] -force_to_die_boundary
  lappend pinned $port_name
  set x [expr {$x + 2.0}]
}

# Order the south pins outward from the spine centre. The credits come
# down the spine from the branch registers in one cycle, so they stand next
# to the centre, then the handle and the read request, where translation
# and the egress engine start, then the two line buses, then APB and test.
# Offsets in um from the spine centre.
set south_groups {
  distributor_return {dist_ready dist_credit*} -40 -6
  distributor_request {dist_valid dist_handle*} -60 -40
  distributor_data {dist_data*} -200 -60
  apb {apb_*} -300 -200
  egress_request {egr_up egr_req_*} 6 20
  egress_data {egr_rsp_*} 20 160
  test {scan_*} 166 266
}
foreach {group patterns low high} $south_groups {
  set members($group) {}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[lsearch -exact $pinned $name] >= 0 || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach {group patterns low high} $south_groups {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {$matched} {
      lappend members($group) $name
      break
    }
  }
}
foreach {group patterns low high} $south_groups {
  set_io_pin_constraint -pin_names $members($group) \
    -region bottom:[expr {$spine_center + $low}]-[expr {$spine_center + $high}]
  puts [format "floorplan: %d %s pins on the south edge from %.1f to %.1f um" \
    [llength $members($group)] [string map {_ " "} $group] [expr {$spine_center + $low}] [expr {$spine_center + $high}]]
}
place_pins -hor_layers $side_pin_layers -ver_layers $south_pin_layers -min_distance 2 -min_distance_in_tracks

# Swap the flops for their scan twins
swap_scan_flops $scan_enable_port

# Hold the register of each south port in the foot, in a box over the band
# of its pin. Without the boxes the placer pulls the egress output registers
# toward the spine, and the port budgets fail on the wire back.
set core [$block getCoreArea]
set band [expr {round($south_register_band * $dbu)}]
set reach [expr {round($south_register_depth * $dbu)}]
set fenced 0
foreach bterm [$block getBTerms] {
  set pin [$bterm getBBox]
  if {[$bterm getSigType] in {POWER GROUND} || [$pin yMin] > [$core yMin]} {
    continue
  }
  set key [expr {(([$pin xMin] + [$pin xMax]) / 2) / $band}]
  if {![info exists south_region($key)]} {
    set south_region($key) [odb::dbRegion_create $block south_port_registers_$key]
    $south_region($key) setRegionType INCLUSIVE
    odb::dbBox_create $south_region($key) [expr {max([$core xMin], $key * $band)}] [$core yMin] \
      [expr {min([$core xMax], ($key + 1) * $band)}] [expr {[$core yMin] + $reach}]
  }
  foreach inst [port_registers $bterm] {
    if {[$inst getRegion] eq "NULL"} {
      $south_region($key) addInst $inst
      incr fenced
    }
  }
}
puts [format "floorplan: %d south port registers held within %.1f um of the edge in %d boxes of %.1f um" \
  $fenced $south_register_depth [array size south_region] $south_register_band]

# Insert taps, cutting the rows around the macros. Rows in the side strips
# are narrower than the default minimum, and must stay for the port buffers.
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x [lindex $macro_halo 0] \
  -halo_width_y [lindex $macro_halo 1] \
  -row_min_width 2.0

# Keep cells out of a band along each tile's spine edge, beyond the halo.
# The routes into the 1,152 pins of that edge run in the band, and the
# global route overflowed beside the pins at the tile corners while cells
# stood there. The blockage is soft, since the row ends in the band hold
# their end caps and taps.
set lane [expr {round($tile_pin_lane * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= round($spine_center * $dbu)} {
    set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $lane}] [$box yMax]]
  } else {
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $lane}] [$box yMin] [$box xMin] [$box yMax]]
  }
  $blockage setSoft
}
puts [format "floorplan: cells kept %.2f um off the spine edge of every tile" $tile_pin_lane]

# Keep cells out of the two corners where the foot's buses turn up into the
# spine past the lowest tiles, whose gcells the global route overfilled
set corner [expr {round($foot_corner_keepout * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master || [[$inst getBBox] yMin] > round($foot_height * $dbu) + $corner} {
    continue
  }
  set box [$inst getBBox]
  set edge [expr {[$box xMax] <= round($spine_center * $dbu) ? [$box xMax] : [$box xMin]}]
  set blockage [odb::dbBlockage_create $block [expr {$edge - $corner}] [expr {[$box yMin] - $corner}] \
    [expr {$edge + $corner}] [expr {[$box yMin] + $corner}]]
  $blockage setSoft
}

# Fix a cell at the free sites nearest to x in the row just below y
proc place_fixed {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set chosen "NULL"
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $y || [$box xMin] > $x || [$box xMax] < $x + $width} {
      continue
    }
    if {$chosen eq "NULL" || [$box yMin] > [[$chosen getBBox] yMin]} {
      set chosen $row
    }
  }
  if {$chosen eq "NULL"} {
    error "no row below [um $y] um for [$inst getName]"
  }
  set box [$chosen getBBox]
  set site [$chosen getSpacing]
  set start [expr {[$box xMin] + round(double($x - [$box xMin]) / $site) * $site}]
  set reach [expr {20 * $site + $width}]
  set neighbours {}
  foreach other [$block getInsts] {
    if {$other eq $inst || ![$other isPlaced]} {
      continue
    }
    set taken [$other getBBox]
    if {[$taken yMin] < [$box yMax] && [$taken yMax] > [$box yMin] &&
        [$taken xMin] < $start + $reach && [$taken xMax] > $start - $reach} {
      lappend neighbours [list [$taken xMin] [$taken xMax]]
    }
  }
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10} {
    set left [expr {$start + $step * $site}]
    set clear 1
    foreach span $neighbours {
      if {[lindex $span 0] < $left + $width && [lindex $span 1] > $left} {
        set clear 0
        break
      }
    }
    if {$clear} {
      $inst setOrient [$chosen getOrient]
      $inst setLocation $left [$box yMin]
      $inst setPlacementStatus FIRM
      return
    }
  }
  error "no free sites near [um $x] um for [$inst getName]"
}

# Put the core clock mux a few um south of the PLL output and the root gates
# of the tiles in the row below it, so that the PLL sees a short wire
set pll_clock [[$pll_inst findITerm clk_out] getNet]
set clock_mux "NULL"
foreach iterm [$pll_clock getITerms] {
  if {[$iterm getInst] ne $pll_inst} {
    set clock_mux [$iterm getInst]
  }
}
if {$clock_mux eq "NULL"} {
  error "nothing loads the PLL output"
}
set pll_output [[$pll_inst findITerm clk_out] getBBox]
set mux_x [expr {([$pll_output xMin] + [$pll_output xMax]) / 2}]
set mux_y [expr {[$pll_box yMin] - round($pll_keepout * $dbu)}]
place_fixed $clock_mux $mux_x $mux_y
puts "floorplan: clock mux [$clock_mux getName] at ([um [lindex [$clock_mux getLocation] 0]], [um [lindex [$clock_mux getLocation] 1]])"

set gate_y [[$clock_mux getBBox] yMin]
set gate_x [expr {$mux_x - round(4 * 1.2 * $dbu)}]
for {set index 0} {$index < $tiles} {incr index} {
  set driver [[[$tile_inst($index) findITerm clk] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "no driver on the clock of [$tile_inst($index) getName]"
  }
  set gate [$driver getInst]
  place_fixed $gate [expr {$gate_x + round($index * 1.2 * $dbu)}] $gate_y
  puts "floorplan: root gate [$gate getName] at ([um [lindex [$gate getLocation] 0]], [um [lindex [$gate getLocation] 1]])"
}

# Build the power grid
source [file join [file dirname [info script]] pdn.tcl]
foreach net_name {VDD VSS VDD_PLL} {
  check_power_grid -net $net_name
}

# Block signal routing over the PLL below M7, after the grid has reached its
# supply pins. The band of its signal pins stays open, since the router must
# reach them from the south.
set pin_top [$pll_box yMin]
foreach iterm [$pll_inst getITerms] {
  if {[$iterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin_top [expr {max($pin_top, [[$iterm getBBox] yMax])}]
}
set pin_band [expr {$pin_top + round(0.5 * $dbu)}]
foreach layer_name $pll_route_blockage_layers {
  set layer [$tech findLayer $layer_name]
  odb::dbObstruction_create $block $layer [$pll_box xMin] $pin_band [$pll_box xMax] [$pll_box yMax]
}
puts [format "floorplan: routing blocked on %s over the PLL above y = %.3f um" \
  [join $pll_route_blockage_layers ","] [um $pin_band]]

report_stage floorplan
save_stage floorplan
