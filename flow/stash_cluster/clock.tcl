# Cluster clock plan

source [file join [file dirname [info script]] clock_report.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The database instance of what insert_buffer returns
proc db_instance {inst} {
  if {[catch {$inst getName}]} {
    return [[ord::get_db_block] findInst [get_full_name $inst]]
  }
  return $inst
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "clock: no site $name"
}

proc instance_pin {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc find_iterm {name} {
  set split [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "clock: no instance for $name"
  }
  return [$inst findITerm [string range $name [expr {$split + 1}] end]]
}

# Points at equal steps along a path of corners, in DBU, the last one short
# of the end by the given margin
proc points_along {corners count margin} {
  set length 0
  set legs {}
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    lappend legs [list $from $to $leg]
    set length [expr {$length + $leg}]
  }
  set points {}
  for {set step 1} {$step <= $count} {incr step} {
    set wanted [expr {max(0, $length - $margin) * double($step) / $count}]
    foreach leg $legs {
      lassign $leg from to size
      if {$wanted <= $size || $leg eq [lindex $legs end]} {
        set share [expr {$size > 0 ? double($wanted) / $size : 0.0}]
        lappend points [list \
          [expr {round([lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0]))}] \
          [expr {round([lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1]))}]]
        break
      }
      set wanted [expr {$wanted - $size}]
    }
  }
  return [list $length $points]
}

# Drive a load pin through buffers at the given points, the last point next
# to the load, by inserting each buffer in front of the one placed before.
# The new cells and nets join the hand-built clock network. Returns the
# input pin of the first buffer.
proc buffer_chain {load points cell prefix} {
  global dbu hand_cells hand_nets
  set iterm [find_iterm $load]
  set index [llength $points]
  foreach point [lreverse $points] {
    set inst [insert_buffer -buffer_cell $cell -load_pins [list [instance_pin $iterm]] \
      -location [list [expr {double([lindex $point 0]) / $dbu}] [expr {double([lindex $point 1]) / $dbu}]] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index]
    set buffer [db_instance $inst]
    lappend hand_cells [$buffer getName]
    lappend hand_nets [[[$buffer findITerm Y] getNet] getName]
    set iterm [$buffer findITerm A]
    incr index -1
  }
  return [instance_pin $iterm]
}

# Repeat a load along a path of corners every spacing um at most, the last
# repeater margin um short of the load. A head buffer at the start, where
# asked, takes the path's wire off its driver and is the place for delay
# padding. Returns the chain's input pin and its length and repeater count.
proc repeat_along {load corners margin cell prefix head spacing} {
  global dbu
  lassign [points_along $corners 1 0] length
  set count [expr {max(1, int(ceil(($length - $margin) / double($dbu) / $spacing)))}]
  lassign [points_along $corners $count $margin] length points
  if {$head} {
    set points [concat [list [lindex $corners 0]] $points]
  }
  set input [buffer_chain $load $points $cell $prefix]
  return [list $input [expr {$length / double($dbu)}] $count]
}

# Whether one of the two L-shaped wires between two points keeps out of a box
proc hop_clear {from to box} {
  lassign $from x1 y1
  lassign $to x2 y2
  foreach corner [list [list $x2 $y1] [list $x1 $y2]] {
    set clear 1
    foreach {a b} [list [list $x1 $y1] $corner $corner [list $x2 $y2]] {
      if {min([lindex $a 0], [lindex $b 0]) < [lindex $box 2] && max([lindex $a 0], [lindex $b 0]) > [lindex $box 0]
          && min([lindex $a 1], [lindex $b 1]) < [lindex $box 3] && max([lindex $a 1], [lindex $b 1]) > [lindex $box 1]} {
        set clear 0
      }
    }
    if {$clear} {
      return 1
    }
  }
  return 0
}

# Points from start to end, both in DBU, in the given number of hops of
# equal length, so that a path shorter than that length wanders to make it
# up. Each hop is one L-shaped wire, so the router's wire between two
# points is as long as the hop, within the tolerance in DBU. Every point
# stands in the box, and no hop crosses the blocked box. Of many random
# walks, the one that keeps closest to the line x = lane is taken.
proc meander {start end hops length box blocked lane {tolerance 200}} {
  set step [expr {double($length) / $hops}]
  lassign $box box_left box_bottom box_right box_top
  set best ""
  set best_score 0
  expr {srand(7)}
  for {set attempt 0} {$attempt < 400 && ($best eq "" || $attempt < 60)} {incr attempt} {
    set here $start
    set points {}
    set score 0.0
    for {set hop 1} {$hop < $hops} {incr hop} {
      set left [expr {$hops - $hop}]
      set samples [expr {$left == 1 ? 8000 : 400}]
      set found {}
      for {set sample 0} {$sample < $samples} {incr sample} {
        set turn [expr {4.0 * $sample / $samples}]
        set quarter [expr {int($turn)}]
        set part [expr {$turn - $quarter}]
        switch $quarter {
          0 {set offset [list [expr {$step * (1 - $part)}] [expr {$step * $part}]]}
          1 {set offset [list [expr {-$step * $part}] [expr {$step * (1 - $part)}]]}
          2 {set offset [list [expr {-$step * (1 - $part)}] [expr {-$step * $part}]]}
          default {set offset [list [expr {$step * $part}] [expr {-$step * (1 - $part)}]]}
        }
        set x [expr {[lindex $here 0] + [lindex $offset 0]}]
        set y [expr {[lindex $here 1] + [lindex $offset 1]}]
        if {$x < $box_left || $x > $box_right || $y < $box_bottom || $y > $box_top} {
          continue
        }
        set rest [expr {abs([lindex $end 0] - $x) + abs([lindex $end 1] - $y)}]
        if {($left == 1 && abs($rest - $step) > $tolerance) || ($left > 1 && $rest > $left * $step + 1)} {
          continue
        }
        if {![hop_clear $here [list $x $y] $blocked] || ($left == 1 && ![hop_clear [list $x $y] $end $blocked])} {
          continue
        }
        lappend found [list $x $y]
      }
      if {[llength $found] == 0} {
        set points ""
        break
      }
      set here [lindex $found [expr {int(rand() * [llength $found])}]]
      lappend points $here
      set score [expr {$score + abs([lindex $here 0] - $lane)}]
    }
    if {$points ne "" && ($best eq "" || $score < $best_score)} {
      set best $points
      set best_score $score
    }
  }
  if {$best eq "" && $hops > 1} {
    error "clock: no path of $hops hops of [expr {$step / 1000.0}] um from $start to $end in $box outside $blocked"
  }
  return [lmap point [concat $best [list $end]] {list [expr {round([lindex $point 0])}] [expr {round([lindex $point 1])}]}]
}

# Put a number of delay buffers in front of a load pin, at the load
proc pad_load {load count cell prefix} {
  global dbu hand_cells hand_nets
  set iterm [find_iterm $load]
  lassign [pin_center $iterm] x y
  for {set step 0} {$step < $count} {incr step} {
    set name ${prefix}_[llength $hand_cells]
    set inst [insert_buffer -buffer_cell $cell -load_pins [list [instance_pin $iterm]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name ${name}_net]
    set buffer [db_instance $inst]
    lappend hand_cells [$buffer getName]
    lappend hand_nets [[[$buffer findITerm Y] getNet] getName]
    set iterm [$buffer findITerm A]
  }
}

# Pad each load's chain until the pins that stand for it arrive within the
# tolerance below its target at the slow corner. loads is a list of {name
# load pins}; targets gives each name its time, or one time serves all.
# Each pad's delay is learnt from the round before, starting from a guess
# above the cell's own, so that the first round stays below the target and
# the later ones come nearest to it.
proc pad_to_targets {loads targets label} {
  global pad_buffer trunk_tolerance_ps
  set unit [dict create]
  for {set round 0} {$round < 8} {incr round} {
    set pads {}
    foreach entry $loads {
      lassign $entry name load pin
      set time [mean_arrival $pin slow]
      set target [expr {[llength $targets] > 1 ? [dict get $targets $name] : $targets}]
      if {[dict exists $unit $name,time] && [dict get $unit $name,count] > 0} {
        set step [expr {($time - [dict get $unit $name,time]) / [dict get $unit $name,count]}]
        if {$step > 2.0} {
          dict set unit $name $step
        }
      }
      set gap [expr {$target - $time}]
      set delay [expr {[dict exists $unit $name] ? [dict get $unit $name] : 25.0}]
      set count 0
      if {$gap > $trunk_tolerance_ps} {
        set count [expr {max(1, int(floor($gap / $delay + ([dict exists $unit $name] ? 0.5 : 0.0))))}]
        lappend pads $load $count "pad_[regsub -all {\W+} $name _]"
      }
      dict set unit $name,time $time
      dict set unit $name,count $count
      puts [format "clock: %s round %d, %s at %.1f ps against %.1f ps, %d pads" $label $round $name $time $target $count]
    }
    if {[llength $pads] == 0} {
      return
    }
    global_route -start_incremental
    foreach {load count prefix} $pads {
      pad_load $load $count $pad_buffer $prefix
    }
    settle_clock_edit
  }
}

# Legalize an edit of the clock network, route it again and time it on
# the global routes, on which the long trunks come out faster than the
# placement's estimate has them
proc settle_clock_edit {} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}






set hand_cells {}
set hand_nets {}

# Find the clock roots by query: the mux that the PLL drives, the root net
# after it, the root gate in front of each tile and the forwarded clocks'
# buffers with the port buffers behind them
set pll_inst [$block findInst u_pll]
set pll_box [$pll_inst getBBox]
set clock_mux [$block findInst u_clocks.u_core_clock_mux.u_cell]
set apb_mux [$block findInst u_clocks.u_apb_clock_mux.u_cell]
set root_net [[$clock_mux findITerm Y] getNet]
set tile_pins {}
set root_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    set pin [$inst findITerm clk]
    lappend tile_pins $pin
    lappend root_gates [[[$pin getNet] getFirstOutput] getInst]
  }
}
set forwarded {}
foreach port [concat fwd_clk_south [lmap index {0 1 2 3 4 5 6 7} {string cat "fwd_clk_core\[" $index "\]"}]] {
  set bterm [$block findBTerm $port]
  set port_buffer [[[$bterm getNet] getFirstOutput] getInst]
  set clock_buffer [[[[$port_buffer findITerm A] getNet] getFirstOutput] getInst]
  if {[[$clock_buffer findITerm A] getNet] ne $root_net} {
    error "clock: $port is not driven from the clock root through its clock buffer"
  }
  lappend forwarded [list $port $bterm $clock_buffer $port_buffer]
}
puts "clock: mux [$clock_mux getName], [llength $root_gates] root gates and [llength $forwarded] forwarded clocks on [$root_net getName]"

# Stand each gate's enable register beside its gate. The gate is clocked
# about 500 ps before the registers, which leaves the enable path only the
# rest of the period, so the buffers that placement put between them go.
foreach gate $root_gates {
  set driver [[[$gate findITerm ENA] getNet] getFirstOutput]
  set buffers {}
  while {[regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    lappend buffers [[$driver getInst] getName]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
  }
  set cells [list [$driver getInst]]
  if {![[[$driver getInst] getMaster] isSequential]} {
    lappend cells [[[[[$driver getInst] getFirstInput] getNet] getFirstOutput] getInst]
  }
  lassign [$gate getLocation] gate_x gate_y
  set row [[find_site $place_site] getHeight]
  foreach inst $cells step {1 2} {
    $inst setLocation $gate_x [expr {$gate_y - $step * $row}]
    $inst setPlacementStatus PLACED
  }
  puts "clock: [join [lmap inst $cells {$inst getName}] { and }] beside [$gate getName], [llength $buffers] buffers taken out"
}
detailed_placement

# Report the load on the PLL output, which the mux beside it keeps small
puts [format "clock: PLL output load %.2f fF, limit %.1f fF" [pll_load $pll_inst] $pll_output_limit_ff]
if {[pll_load $pll_inst] > $pll_output_limit_ff} {
  error "clock: the PLL output drives more than its limit"
}

# Drive the root from a strong buffer beside the mux, so that the mux sees
# one short wire and the root gates, the spine and the forwarded clocks
# take one edge
lassign [pin_center [$clock_mux findITerm Y]] mux_x mux_y
set inst [insert_buffer -buffer_cell $root_buffer -net [$root_net getName] \
  -location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu - 0.5}]] \
  -buffer_name core_clock_root -net_name core_clock_root]
set root_buffer_inst [db_instance $inst]
lappend hand_cells [$root_buffer_inst getName]
set root_net [[$root_buffer_inst findITerm Y] getNet]
lappend hand_nets [$root_net getName]

# Buffer the reference clock from a port buffer up the spine to the PLL.
# The last buffer stands just south of the keep-out, so that the edge at
# the PLL stays under its 30 ps limit.
set ref_pin [$pll_inst findITerm ref_clk]
set ref_port [[$block findBTerm ref_clk] getBBox]
lassign [pin_center $ref_pin] ref_x ref_y
set stop_y [expr {$ref_y - round(($pll_keepout + 1.0) * $dbu)}]
set corners [list [list [$ref_port xMin] [expr {[$ref_port yMax] + round(1.0 * $dbu)}]] [list [$ref_port xMin] $stop_y] \
  [list $ref_x $stop_y] [list $ref_x $ref_y]]
lassign [repeat_along [instance_pin $ref_pin] $corners [expr {round(($pll_keepout + 1.0) * $dbu)}] \
  $reference_buffer reference_clock 1 $clock_repeater_spacing] input length count
puts [format "clock: reference clock from a port buffer through %d buffers over %.1f um" $count $length]

# Buffer the test clock at its pin, and on from there up the spine to the
# core mux in the trunks' short hops. The APB mux takes its test input from
# the end of this chain too, below. A chain of small buffers on long hops
# came out 200 ps slower at sign-off than the estimate had it.
set test_port [[$block findBTerm test_clk] getBBox]
set inst [insert_buffer -buffer_cell $reference_buffer -net test_clk \
  -location [list [expr {[$test_port xMin] / double($dbu)}] 1.0] -buffer_name test_clock_port -net_name test_clock_port]
lappend hand_cells [[db_instance $inst] getName]
lappend hand_nets test_clock_port
set test_input [$clock_mux findITerm B1]
lassign [pin_center $test_input] test_x test_y
set corners [list [list [$test_port xMin] [expr {[$test_port yMax] + round(1.0 * $dbu)}]] \
  [list [$test_port xMin] [expr {$test_y - round(2.0 * $dbu)}]] [list $test_x $test_y]]
lassign [repeat_along [instance_pin $test_input] $corners [expr {round(2.0 * $dbu)}] $trunk_buffer test_clock 0 \
  $trunk_hop_spacing] input length count
puts [format "clock: test clock from a port buffer through %d buffers over %.1f um" $count $length]

# Bring the APB clock from a port buffer to the APB mux, which stands
# among its registers
set apb_port [[$block findBTerm apb_clk] getBBox]
set apb_input [$apb_mux findITerm A1]
lassign [pin_center $apb_input] apb_x apb_y
set corners [list [list [$apb_port xMin] [expr {[$apb_port yMax] + round(1.0 * $dbu)}]] [list [$apb_port xMin] $apb_y] \
  [list $apb_x $apb_y]]
lassign [repeat_along [instance_pin $apb_input] $corners [expr {round(2.0 * $dbu)}] $reference_buffer apb_clock 1 \
  $clock_repeater_spacing] input length count
puts [format "clock: APB clock from a port buffer through %d buffers over %.1f um" $count $length]

# Take the spine's registers off the root onto a net of their own, whose
# tree the tool builds, behind a root buffer beside the mux
set spine_loads {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && $inst ni $root_gates && [[$inst getMaster] isSequential]} {
    lappend spine_loads [instance_pin $iterm]
  }
}
set inst [insert_buffer -buffer_cell $trunk_buffer -net [$root_net getName] -load_pins $spine_loads \
  -location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu - 1.5}]] \
  -buffer_name spine_clock_root -net_name spine_clock]
set spine_root [db_instance $inst]
lappend hand_cells [$spine_root getName]
set spine_net [[[$spine_root findITerm Y] getNet] getName]
puts "clock: [llength $spine_loads] spine registers on $spine_net"

# Side corridors beside the PLL keep-out, which the trunks take past it,
# and lanes either side of the spine's centre line for the rest of their
# way. The placer packs the branch logic and its buses against the tile
# edges and leaves the middle of the spine nearly empty, and trunks along
# the corridors ran through the fullest routes there.
set passage [expr {round(($pll_keepout + 4.0) * $dbu)}]
set west_x [expr {[$pll_box xMin] - $passage}]
set east_x [expr {[$pll_box xMax] + $passage}]
set spine_middle [expr {([$pll_box xMin] + [$pll_box xMax]) / 2}]
set west_lane [expr {$spine_middle - round($clock_lane_offset * $dbu)}]
set east_lane [expr {$spine_middle + round($clock_lane_offset * $dbu)}]
set past_pll [expr {[$pll_box yMax] + round(($pll_keepout + 2.0) * $dbu)}]

# Run each forwarded clock from the root to its clock buffer at the pin.
# The south one runs straight down the spine. A core's runs down a lane,
# or past the PLL and up a lane, to the channel between tile rows nearest
# its pin, since the tiles leave no horizontal layer to the top, across
# the channel and along the edge strip to the pin.
set channels {}
set tile_rows [lsort -unique -integer [lmap pin $tile_pins {[[$pin getInst] getBBox] yMin}]]
set tile_height [[[[lindex $tile_pins 0] getInst] getBBox] dy]
set die [$block getDieArea]
set spine_left [$die xMin]
set spine_right [$die xMax]
foreach pin $tile_pins {
  set box [[$pin getInst] getBBox]
  if {[$box xMax] <= $mux_x} {
    set spine_left [expr {max($spine_left, [$box xMax])}]
  } else {
    set spine_right [expr {min($spine_right, [$box xMin])}]
  }
}
foreach low [lrange $tile_rows 0 end-1] high [lrange $tile_rows 1 end] {
  lappend channels [expr {($low + $tile_height + $high) / 2}]
}
set strip_inset [expr {round(($edge_strip / 2.0) * $dbu)}]
set forward_loads {}
foreach entry $forwarded {
  lassign $entry port bterm clock_buffer port_buffer
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {$port eq "fwd_clk_south"} {
    set end_x $pin_x
    set end_y [expr {[$die yMin] + round(1.5 * $dbu)}]
    set corners [list [list $mux_x $mux_y] [list $end_x $mux_y] [list $end_x $end_y]]
  } else {
    set end_x [expr {$pin_x < ([$die xMin] + [$die xMax]) / 2 ? [$die xMin] + $strip_inset : [$die xMax] - $strip_inset}]
    set end_y $pin_y
    set side_x [expr {$end_x < $mux_x ? $west_x : $east_x}]
    set lane_x [expr {$end_x < $mux_x ? $west_lane : $east_lane}]
    set ranked [lmap channel $channels {list [expr {abs($channel - $pin_y) * 4 + abs($channel - $mux_y)}] $channel}]
    set channel_y [lindex [lsort -integer -index 0 $ranked] 0 1]
    if {$channel_y < $mux_y} {
      set corners [list [list $mux_x $mux_y] [list $lane_x $mux_y] [list $lane_x $channel_y]]
    } elseif {$channel_y > $past_pll} {
      set corners [list [list $mux_x $mux_y] [list $side_x $mux_y] [list $side_x $past_pll] [list $lane_x $past_pll] \
        [list $lane_x $channel_y]]
    } else {
      set corners [list [list $mux_x $mux_y] [list $side_x $mux_y] [list $side_x $channel_y]]
    }
    lappend corners [list $end_x $channel_y] [list $end_x $end_y]
  }

  # Stand the clock buffer and the port buffer at the pin
  $clock_buffer setLocation $end_x $end_y
  $clock_buffer setPlacementStatus PLACED
  $port_buffer setLocation $end_x $end_y
  $port_buffer setPlacementStatus PLACED
  lappend hand_cells [$clock_buffer getName] [$port_buffer getName]
  lappend hand_nets [[[$clock_buffer findITerm Y] getNet] getName] [[$bterm getNet] getName]

  set name [regsub -all {\W+} $port _]
  lassign [repeat_along [instance_pin [$clock_buffer findITerm A]] $corners [expr {round(3.0 * $dbu)}] \
    $trunk_buffer [string trimright forward_$name _] 1 $trunk_hop_spacing] input length count
  lappend forward_loads [list $port $input $port]
  puts [format "clock: %s from a head buffer through %d buffers over %.1f um" $port $count $length]
}

# Run each trunk from a head buffer beside its gate to a last buffer
# beside its tile's clock pin. The far trunks run straight past the PLL
# keep-out and across to the pin. Every trunk has as many hops as the
# longest needs, all of that one's length, so that the near ones wander
# through the spine to make up the wire, and the trunks match in wire as
# well as in cells at every corner. Short hops keep the trunks' delay in
# the cells, which scale between corners as the tile's own tree and the
# spine's tree do.
set spine_box [list [expr {$spine_left + round(3.0 * $dbu)}] [expr {[lindex $tile_rows 0] + round(2.0 * $dbu)}] \
  [expr {$spine_right - round(3.0 * $dbu)}] [expr {[lindex $tile_rows end] + $tile_height - round(2.0 * $dbu)}]]
set keepout [expr {round($pll_keepout * $dbu)}]
set keepout_box [list [expr {[$pll_box xMin] - $keepout}] [expr {[$pll_box yMin] - $keepout}] \
  [expr {[$pll_box xMax] + $keepout}] [expr {[$pll_box yMax] + $keepout}]]
set margin [expr {round(4.0 * $dbu)}]
set longest 0
foreach pin $tile_pins gate $root_gates {
  lassign [pin_center $pin] pin_x pin_y
  lassign [pin_center [$gate getFirstOutput]] gate_x gate_y
  set side_x [expr {$pin_x < $mux_x ? $west_x : $east_x}]
  set trunk_lane($pin) [expr {$pin_x < $mux_x ? $west_lane : $east_lane}]
  set trunk_start($pin) [list $gate_x $gate_y]
  set trunk_end($pin) [list [expr {$pin_x < $mux_x ? $pin_x + $margin : $pin_x - $margin}] $pin_y]
  set direct [expr {abs($side_x - $gate_x) + abs($pin_y - $gate_y) + abs([lindex $trunk_end($pin) 0] - $side_x)}]
  set longest [expr {max($longest, $direct)}]
}
set hops [expr {max(1, int(ceil($longest / double($dbu) / $trunk_hop_spacing)))}]
set trunk_loads {}
foreach pin $tile_pins {
  set points [meander $trunk_start($pin) $trunk_end($pin) $hops $longest $spine_box $keepout_box $trunk_lane($pin)]
  set tile [[$pin getInst] getName]
  set input [buffer_chain [instance_pin $pin] [concat [list $trunk_start($pin)] $points] $trunk_buffer \
    "trunk_[string map {. _} $tile]"]
  lappend trunk_loads [list $tile $input [instance_pin $pin]]
  set direct [expr {abs([lindex $trunk_end($pin) 0] - [lindex $trunk_start($pin) 0]) + abs([lindex $trunk_end($pin) 1] - [lindex $trunk_start($pin) 1])}]
  puts [format "clock: trunk to %s from a head buffer through %d buffers over %.1f um, %.1f um direct" $tile $hops \
    [expr {$longest / double($dbu)}] [expr {$direct / double($dbu)}]]
}

# Build the spine and APB trees, leaving the root gates and trunks alone
clock_tree_synthesis -clk_nets [list $spine_net [[[$apb_mux findITerm Y] getNet] getName]] \
  -root_buf $trunk_buffer -buf_list $tree_buffers {*}[pnr_tree_options $spine_skew_ps]
detailed_placement
set_propagated_clock [all_clocks]

# Route globally, so that the trees are balanced on the wires that they
# will have
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -allow_congestion
estimate_parasitics -global_routing

# Even out the trunks at the slow corner: pad the early ones behind their
# gate up to the latest
set tile_names [lmap pin $tile_pins {instance_pin $pin}]
set latest [tcl::mathfunc::max {*}[lmap name $tile_names {latest_arrival $name slow}]]
pad_to_targets $trunk_loads $latest trunk

# Delay the spine root until the spine registers are clocked with the tile
# registers, that is at the mean tile pin arrival plus the tile's own
# insertion delay, less the lead that setup.tcl gives the spine and argues
# for. A sample of the registers stands for all while the chain grows.
foreach scene {slow fast} {
  set pin_mean($scene) [mean_arrival $tile_names $scene]
  set pin_slew($scene) [rise_slew [lindex $tile_names 0] $scene]
  set insertion($scene) [tile_insertion [lindex $block_libs($scene) end] $pin_slew($scene)]
  puts [format "clock: %s tile pins at %.1f ps, slew %.1f ps, the tile's insertion %.1f ps, its registers at %.1f ps" \
    $scene $pin_mean($scene) $pin_slew($scene) $insertion($scene) [expr {$pin_mean($scene) + $insertion($scene)}]]
}
set sample {}
for {set index 0} {$index < [llength $spine_loads]} {incr index 25} {
  lappend sample [lindex $spine_loads $index]
}
set target [expr {$pin_mean(slow) + $insertion(slow) - $spine_lead_ps}]

# Most of the spine's delay comes from hops of wire that wander out from
# the root and back, and the rest from pads. The spine's tree is made of
# cells, which speed up more than the tiles' trees and trunks at the fast
# corner, so part of its delay is taken from wire, which does not, to keep
# the two levels together at both corners. A first pair of hops, taken out
# again, gives the delay of a hop.
proc spine_hops {count} {
  global root_buffer_inst spine_root spine_box keepout_box spine_hop_spacing dbu
  lassign [pin_center [$root_buffer_inst findITerm Y]] root_x root_y
  lassign [pin_center [$spine_root findITerm A]] to_x to_y
  set length [expr {round($spine_hop_spacing * $dbu)}]
  set points [meander [list $root_x $root_y] [list $to_x $to_y] $count [expr {$count * $length}] \
    $spine_box $keepout_box $root_x [expr {round(2.0 * $dbu)}]]
  global_route -start_incremental
  set input [buffer_chain [instance_pin [$spine_root findITerm A]] [lrange $points 0 end-1] $::trunk_buffer spine_delay]
  settle_clock_edit
  return $input
}
set spine_input [instance_pin [$spine_root findITerm A]]
set before [mean_arrival $sample slow]
if {$target - $before > 2.0 * $spine_hop_delay_ps} {
  set kept [llength $hand_cells]
  spine_hops 2
  set hop_delay [expr {([mean_arrival $sample slow] - $before) / 2.0}]
  global_route -start_incremental
  remove_buffers {*}[lrange $hand_cells $kept end]
  set hand_cells [lrange $hand_cells 0 [expr {$kept - 1}]]
  settle_clock_edit
  set count [expr {2 * int(floor(($target - $before) / (2.0 * $hop_delay)))}]
  set spine_input [spine_hops $count]
  puts [format "clock: spine delayed by %d hops of %.1f um, %.1f ps a hop" $count $spine_hop_spacing $hop_delay]
}
pad_to_targets [list [list spine $spine_input $sample]] $target spine

# Clock the APB registers with the spine's on the test clock, which drives
# both trees in shift and capture, where the chains and the crossings run
# between the two domains. The test clock reaches the APB mux in the foot
# at once and the core mux at the end of its chain up the spine, and the
# spine's tree is far deeper than the APB tree, so the APB registers would
# be clocked some 650 ps early. The APB mux's test input therefore takes the
# test clock from the end of that chain, beside the core mux, so that both
# domains share the chain and its derates cancel, and comes back down the
# spine in hops of the chain's own kind, which scale with the spine's wire
# and cells between corners. Pads at the mux's input make up the rest. The
# APB clock itself keeps its short way, and function mode is unchanged.
test_view 1
set apb_test [$apb_mux findITerm B1]
set core_test [$clock_mux findITerm B1]
set apb_sample {}
set index 0
foreach pin [all_registers -rise_clock apb_clk -edge_triggered -clock_pins] {
  if {[incr index] % 10 == 0} {
    lappend apb_sample [get_full_name $pin]
  }
}
set chain_cells [lsearch -all -inline -regexp $hand_cells {^test_clock_[0-9]}]
foreach name $chain_cells {
  set input [[$block findInst $name] findITerm A]
  if {[[[[$input getNet] getFirstOutput] getInst] getName] ni $chain_cells} {
    set chain_start [latest_arrival [instance_pin $input] slow]
  }
}
set core_b1 [latest_arrival [instance_pin $core_test] slow]
set test_hop [expr {($core_b1 - $chain_start) / [llength $chain_cells]}]
set spine_test [mean_arrival $sample slow]
set apb_tree [expr {[mean_arrival $apb_sample slow] - [latest_arrival [instance_pin $apb_test] slow]}]
lassign [pin_center $core_test] from_x from_y
lassign [pin_center $apb_test] to_x to_y
set hop_length [expr {round($trunk_hop_spacing * $dbu)}]
set least [expr {int(ceil((abs($to_x - $from_x) + abs($to_y - $from_y)) / double($hop_length)))}]
set count [expr {max($least, int(floor(($spine_test - $core_b1 - $apb_tree) / $test_hop)))}]
puts [format "clock: test view, spine registers at %.1f ps, test clock at the core mux %.1f ps, %.1f ps a hop, APB tree %.1f ps" \
  $spine_test $core_b1 $test_hop $apb_tree]
global_route -start_incremental
$apb_test disconnect
$apb_test connect [$core_test getNet]
set apb_box [list [expr {$spine_left + round(3.0 * $dbu)}] [expr {round(2.0 * $dbu)}] \
  [expr {$spine_right - round(3.0 * $dbu)}] [lindex $spine_box 3]]
set points [meander [list $from_x $from_y] [list $to_x $to_y] $count [expr {$count * $hop_length}] \
  $apb_box $keepout_box [expr {$spine_middle - 2 * round($clock_lane_offset * $dbu)}] [expr {round(2.0 * $dbu)}]]
buffer_chain [instance_pin $apb_test] [lrange $points 0 end-1] $trunk_buffer apb_test_clock
settle_clock_edit
puts [format "clock: APB mux's test input from the core mux through %d hops of %.1f um" $count $trunk_hop_spacing]

# The APB tree speeds up less than the spine's toward the fast corner, so
# the slow corner's target lies below the spine by half that difference,
# and the two domains miss each other by about as much at both corners
set gap(slow) [expr {[mean_arrival $apb_sample slow] - [mean_arrival $sample slow]}]
set gap(fast) [expr {[mean_arrival $apb_sample fast] - [mean_arrival $sample fast]}]
set apb_lead [expr {max(0.0, ($gap(fast) - $gap(slow)) / 2.0)}]
puts [format "clock: test view, APB registers %+.1f ps against the spine's at slow, %+.1f ps at fast, aimed %.1f ps early at slow" \
  $gap(slow) $gap(fast) $apb_lead]
pad_to_targets [list [list apb [instance_pin $apb_test] $apb_sample]] [expr {[mean_arrival $sample slow] - $apb_lead}] apb
test_view 0

# Balance the forwarded clocks to the mean arrival at the registers
pad_to_targets $forward_loads [mean_arrival $spine_loads slow] forwarded

# Hold the hand-built clock network against later repairs
set_dont_touch [get_cells $hand_cells]
set_dont_touch [get_nets $hand_nets]
puts "clock: [llength $hand_cells] hand-placed clock cells held"

# Report both levels' arrivals, the forwarded clocks, the reference edge
# at the PLL and the PLL load
report_clock_plan [file join [stage_dir cts] clock_plan.txt]
