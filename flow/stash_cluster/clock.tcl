# Cluster clock plan

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_wire_rc -clock -layer M5

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc instance_pin {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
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
    set wanted [expr {min($length * $step / $count, $length - $margin)}]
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

# Drive a load through buffers at the given points, the last point next to
# the load, by inserting each buffer in front of the one placed before
proc buffer_chain {load points cell prefix} {
  global dbu
  set block [ord::get_db_block]
  set split [string last / $load]
  set iterm [[$block findInst [string range $load 0 [expr {$split - 1}]]] findITerm [string range $load [expr {$split + 1}] end]]
  set index [llength $points]
  foreach point [lreverse $points] {
    insert_buffer -buffer_cell $cell -net [[$iterm getNet] getName] -load_pins [list [instance_pin $iterm]] \
      -location [list [expr {double([lindex $point 0]) / $dbu}] [expr {double([lindex $point 1]) / $dbu}]] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
    set iterm [[[[$iterm getNet] getFirstOutput] getInst] getFirstInput]
    incr index -1
  }
}

# Latest rising arrival at a pin
proc rise_arrival {pin} {
  with_output_to_variable text { report_arrival -digits 2 $pin }
  set latest 0.0
  foreach {all value} [regexp -all -inline {r [0-9.]+:([0-9.]+)} $text] {
    set latest [expr {max($latest, $value)}]
  }
  return $latest
}

# Find the clock roots by query: the mux that the PLL drives, the spine root
# after it, and the root gate in front of each tile
set pll_inst [$block findInst u_pll]
set pll_box [$pll_inst getBBox]
set clock_mux "NULL"
foreach iterm [[[$pll_inst findITerm clk_out] getNet] getITerms] {
  if {[$iterm getInst] ne $pll_inst} {
    set clock_mux [$iterm getInst]
  }
}
set root_net [[$clock_mux getFirstOutput] getNet]
set tile_pins {}
set root_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    set pin [$inst findITerm clk]
    lappend tile_pins $pin
    lappend root_gates [[[$pin getNet] getFirstOutput] getInst]
  }
}
puts "clock: mux [$clock_mux getName], [llength $root_gates] root gates on [$root_net getName]"

# Buffer the reference clock up the spine from its port to the PLL. The
# last buffer stands just south of the keep-out, so that the edge at the
# PLL stays under its 30 ps limit.
set ref_pin [$pll_inst findITerm ref_clk]
set ref_port [[$block findBTerm ref_clk] getBBox]
lassign [pin_center $ref_pin] ref_x ref_y
set corners [list [list [$ref_port xMin] [$ref_port yMax]] \
  [list $ref_x [$ref_port yMax]] [list $ref_x [expr {$ref_y - round(($pll_keepout + 1.0) * $dbu)}]]]
lassign [points_along $corners [expr {max(1, int(ceil(($ref_y / double($dbu)) / $clock_repeater_spacing)))}] 0] length points
buffer_chain [instance_pin $ref_pin] $points $reference_buffer reference_clock
puts [format "clock: %d buffers over %.1f um of reference clock" [llength $points] [expr {$length / double($dbu)}]]

# Take the ungated loads off the spine root onto a net of their own, whose
# tree the tool builds, and keep the root gates on the mux
set spine_loads {}
set spine_load "NULL"
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ni $root_gates} {
    lappend spine_loads [instance_pin $iterm]
    set spine_load $iterm
  }
}
lassign [pin_center [$clock_mux getFirstOutput]] mux_x mux_y
insert_buffer -buffer_cell $trunk_buffer -net [$root_net getName] -load_pins $spine_loads \
  -location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu - 1.0}]] \
  -buffer_name spine_clock_root -net_name spine_clock
set spine_net [[$spine_load getNet] getName]
puts "clock: [llength $spine_loads] ungated loads on $spine_net"

# Run each trunk from its gate beside the PLL keep-out, along the spine to
# the row of its tile, then across to the clock pin. Shorter trunks run on
# past their row and come back, so that every trunk has the length of the
# longest and the same number of buffers, and the trunks match in delay.
set passage [expr {round(($pll_keepout + 4.0) * $dbu)}]
set longest 0
foreach pin $tile_pins gate $root_gates {
  lassign [pin_center $pin] pin_x pin_y
  lassign [pin_center [$gate getFirstOutput]] gate_x gate_y
  if {$pin_x < ([$pll_box xMin] + [$pll_box xMax]) / 2} {
    set side_x [expr {[$pll_box xMin] - $passage}]
  } else {
    set side_x [expr {[$pll_box xMax] + $passage}]
  }
  set trunk_corner($pin) [list $gate_x $gate_y $side_x $pin_x $pin_y]
  set length [lindex [points_along [list [list $gate_x $gate_y] [list $side_x $gate_y] \
    [list $side_x $pin_y] [list $pin_x $pin_y]] 1 0] 0]
  set longest [expr {max($longest, $length)}]
}
set stages [expr {max(1, int(ceil($longest / double($dbu) / $clock_repeater_spacing)))}]
set margin [expr {round(4.0 * $dbu)}]
foreach pin $tile_pins gate $root_gates {
  lassign $trunk_corner($pin) gate_x gate_y side_x pin_x pin_y
  set direct [lindex [points_along [list [list $gate_x $gate_y] [list $side_x $gate_y] \
    [list $side_x $pin_y] [list $pin_x $pin_y]] 1 0] 0]
  set detour [expr {($longest - $direct) / 2}]
  set turn_y [expr {$pin_y + ($pin_y >= $gate_y ? $detour : -$detour)}]
  lassign [points_along [list [list $gate_x $gate_y] [list $side_x $gate_y] [list $side_x $turn_y] \
    [list $side_x $pin_y] [list $pin_x $pin_y]] $stages $margin] length points
  set prefix "trunk_[[$pin getInst] getName]"
  buffer_chain [instance_pin $pin] $points $trunk_buffer [string map {. _} $prefix]
  puts [format "clock: trunk to %s, %.1f um with a detour of %.1f um, %d stages" [[$pin getInst] getName] \
    [expr {$length / double($dbu)}] [expr {$detour / double($dbu)}] $stages]
}

# Build the spine and APB trees, leaving the root gates and trunks alone
set apb_mux [[$block findInst u_clocks.u_apb_clock_mux.u_cell] getFirstOutput]
clock_tree_synthesis -clk_nets [list $spine_net [[$apb_mux getNet] getName]] \
  -root_buf $trunk_buffer -buf_list $tree_buffers -sink_clustering_enable
detailed_placement

# Even out the trunks: delay the early ones at their gate by a buffer at a
# time until every tile clock pin arrives within the tolerance. A round that
# leaves the spread as wide ends the padding, since the tile's clock pin
# load, not the trunk, then sets the arrival.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set spread 1e9
for {set round 0} {$round < 8} {incr round} {
  set latest 0.0
  set earliest 1e9
  foreach pin $tile_pins {
    set arrival([instance_pin $pin]) [rise_arrival [instance_pin $pin]]
    set latest [expr {max($latest, $arrival([instance_pin $pin]))}]
    set earliest [expr {min($earliest, $arrival([instance_pin $pin]))}]
  }
  puts [format "clock: round %d, tile clock pins from %.1f to %.1f ps" $round $earliest $latest]
  if {$latest - $earliest <= $trunk_tolerance_ps || $latest - $earliest >= $spread} {
    break
  }
  set spread [expr {$latest - $earliest}]
  foreach pin $tile_pins gate $root_gates {
    set name [instance_pin $pin]
    if {$latest - $arrival($name) <= $trunk_tolerance_ps} {
      continue
    }
    set output [$gate getFirstOutput]
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set first $iterm
      }
    }
    lassign [pin_center $output] x y
    set prefix "pad_[string map {. _} [[$pin getInst] getName]]_$round"
    insert_buffer -buffer_cell $pad_buffer -net [[$output getNet] getName] \
      -load_pins [list [instance_pin $first]] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $prefix -net_name ${prefix}_net
  }
  detailed_placement
  estimate_parasitics -placement
}

# Delay the spine root until the spine registers are clocked with the tile
# registers, that is the trunk arrival plus the tile's own insertion delay,
# so that the paths between branch registers and tiles see no skew
set spine_root [[$block findNet $spine_net] getFirstOutput]
set tile_latency 0.0
foreach pin $tile_pins {
  set tile_latency [expr {$tile_latency + [rise_arrival [instance_pin $pin]]}]
}
set tile_latency [expr {$tile_latency / [llength $tile_pins] + $tile_clock_insertion_ps}]
for {set round 0} {$round < 40} {incr round} {
  with_output_to_variable text { report_clock_latency -clock core_clk }
  regexp {([0-9.]+)\s+([0-9.]+)\s+latency} $text all spine_early spine_late
  set spine_latency [expr {($spine_early + $spine_late) / 2.0}]
  if {$spine_latency + $trunk_tolerance_ps >= $tile_latency} {
    break
  }
  set input [[$spine_root getInst] getFirstInput]
  lassign [pin_center $spine_root] x y
  insert_buffer -buffer_cell $trunk_buffer -net [[$input getNet] getName] -load_pins [list [instance_pin $input]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name spine_delay_$round -net_name spine_delay_net_$round
  set spine_root [[$input getNet] getFirstOutput]
  detailed_placement
  estimate_parasitics -placement
}
puts [format "clock: tile registers at about %.1f ps, spine registers at %.1f ps after %d delay buffers" \
  $tile_latency $spine_latency $round]

# Report the PLL load, the reference edge at the PLL and the trees
report_net -digits 2 [[[$pll_inst findITerm clk_out] getNet] getName]
report_slews [instance_pin $ref_pin]
foreach pin $tile_pins {
  puts [format "clock: %s arrives at %.1f ps" [instance_pin $pin] [rise_arrival [instance_pin $pin]]]
}
report_clock_latency -include_internal_latency
report_clock_skew -include_internal_latency
