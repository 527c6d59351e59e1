# Scan flop swap

# Replace each flop that has a scan twin by that twin under the same name,
# with its scan enable on the named port. The scan inputs stay open until
# the chains are stitched by location after global placement.
proc swap_scan_flops {enable_port} {
  global scan_twins
  set db [ord::get_db]
  set block [ord::get_db_block]
  set port [$block findBTerm $enable_port]
  if {$port eq "NULL"} {
    error "scan: no port $enable_port"
  }
  set enable_net [$port getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $enable_port]
    $port connect $enable_net
  }

  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^([A-Z]+x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> base suffix]} {
      continue
    }
    if {![dict exists $scan_twins $base]} {
      if {[string match DFF* $base]} {
        incr kept
      }
      continue
    }
    set twin [$db findMaster "[dict get $scan_twins $base]_$suffix"]
    if {$twin eq "NULL"} {
      error "scan: no scan twin of $master_name"
    }

    # Note the nets, then rebuild the flop under its own name
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    set name [$inst getName]
    $inst rename "${name}__plain"
    set scan_inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops, $kept other flops without a twin"
}

# Stitch the scan flops into as many chains as there are port pairs, by
# location: a serpentine over vertical strips from west to east, cut into
# chains of equal length. Chain k runs from in_ports k to out_ports k. The
# chain outputs in the netlist hang on a tie cell, through buffers, until
# this step moves them to the last flop of each chain.
proc stitch_scan_chains {in_ports out_ports {strip_width 6.0}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count [llength $in_ports]
  if {$count == 0 || $count != [llength $out_ports]} {
    error "scan: need as many chain inputs as outputs, not $count and [llength $out_ports]"
  }

  # Collect the scan flops with their places. Port buffering has moved
  # their enables behind the port's buffer by now.
  set flops {}
  foreach inst [$block getInsts] {
    set enable [$inst findITerm SE]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL" || [$inst findITerm SI] eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set total [llength $flops]
  if {$total < $count} {
    error "scan: $total scan flops for $count chains"
  }

  # Order them up one strip and down the next
  set strip [expr {round($strip_width * $dbu)}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {$x / $strip}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height $inst]
  }
  set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

  # Cut the order into chains that differ by at most one flop
  set chains {}
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {$total / $count + ($chain < $total % $count)}]
    lappend chains [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length
  }

  # End no chain on the first stage of a synchronizer, whose value is not
  # settled when the chain output is sampled: swap it one place back
  set chains [lmap chain $chains {
    set last [expr {[llength $chain] - 1}]
    while {$last > 0 && [is_synchronizer_first_stage [lindex $chain $last]]} {
      set chain [lreplace $chain $last-1 $last [lindex $chain $last] [lindex $chain $last-1]]
      incr last -1
    }
    if {[is_synchronizer_first_stage [lindex $chain end]]} {
      error "scan: a chain would end on a synchronizer's first stage"
    }
    set chain
  }]

  # Wire each chain from its input port through its flops to its output port
  foreach chain $chains in_port $in_ports out_port $out_ports {
    set port [$block findBTerm $in_port]
    if {$port eq "NULL"} {
      error "scan: no port $in_port"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $in_port]
      $port connect $net
    }
    set length 0
    set previous ""
    foreach inst $chain {
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]"]
        $output connect $net
      }
      if {$previous ne ""} {
        set from [$previous getBBox]
        set to [$inst getBBox]
        incr length [expr {abs([$from xMin] - [$to xMin]) + abs([$from yMin] - [$to yMin])}]
      }
      set previous $inst
    }
    connect_scan_output $net $out_port
    puts [format "scan: chain %s to %s, %d flops, %.0f um between flops" $in_port $out_port \
      [llength $chain] [expr {double($length) / $dbu}]]
  }
  puts "scan: $total flops in $count chains"
}

# A synchronizer's first stage is its register stage1
proc is_synchronizer_first_stage {inst} {
  return [regexp {(^|\.)stage1(\$|$)} [$inst getName]]
}

# Follow the output port back through buffers to the tie cell that holds
# it, and feed that buffer chain from the chain's last flop instead
proc connect_scan_output {net out_port} {
  set block [ord::get_db_block]
  set port [$block findBTerm $out_port]
  if {$port eq "NULL"} {
    error "scan: no port $out_port"
  }
  set port_net [$port getNet]
  set load "NULL"
  set current $port_net
  for {set step 0} {$step < 8 && $current ne "NULL"} {incr step} {
    set driver [$current getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      $load disconnect
      $load connect $net
      if {[llength [$current getITerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $current
      }
      return
    }
    if {![string match BUF* $master]} {
      break
    }
    set load [$inst findITerm A]
    set current [$load getNet]
  }
  error "scan: $out_port is not held by a tie cell through buffers"
}
