# Flow procedures

source [file join [file dirname [info script]] views.tcl]

set build_dir [file normalize $::env(BUILD_DIR)]
set block_dir [file normalize $::env(BLOCK_DIR)]

# Technology, cells, macros and the Liberty of each corner named (slow,
# typical, fast). The block's own macros come from block_lefs and the
# arrays block_libs(CORNER).
proc read_views {corners} {
  global tech_lef cell_lefs sram_lefs sram_libs block_lefs block_libs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lefs $block_lefs] {
    read_lef $lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set libs [concat [set ::${corner}_libs] $sram_libs]
    if {[info exists block_libs($corner)]} {
      lappend libs {*}$block_libs($corner)
    }
    foreach lib $libs {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

# Constraints, wire values and cell choice of every stage
proc read_constraints {} {
  global flow_sdc rc_tcl dont_use_cells signal_layers clock_layers
  read_sdc $flow_sdc
  source $rc_tcl
  set_dont_use $dont_use_cells
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc stage_dir {stage} {
  global build_dir
  return [file join $build_dir $stage]
}

proc load_stage {stage} {
  global design_name
  read_db [file join [stage_dir $stage] $design_name.odb]
}

# Write the database, and a DEF for pictures and for the sign-off's early run
proc save_stage {stage} {
  global design_name
  set dir [stage_dir $stage]
  file mkdir $dir
  write_db [file join $dir $design_name.odb]
  write_def [file join $dir $design_name.def]
  puts "$stage: wrote [file join $dir $design_name].odb and .def"
}

# Share of standard cells in each threshold flavour, taps and fill aside
proc report_vt_share {} {
  array set count {R 0 L 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
      incr count($flavor)
      incr total
    }
  }
  foreach flavor {R L SL} {
    puts [format "cells %-3s %7d  %5.1f%%" $flavor $count($flavor) [expr {100.0 * $count($flavor) / max(1, $total)}]]
  }
  puts [format "cells all %7d" $total]
}

# Timing, area and flavour report of a stage, into its folder and the log
proc report_stage {stage} {
  set dir [stage_dir $stage]
  file mkdir $dir
  set report [file join $dir report.txt]
  set paths [file join $dir paths.txt]
  puts "$stage: reports in $report and $paths"
  close [open $report w]
  close [open $paths w]
  tee -file $report -append {report_worst_slack -max -digits 1}
  tee -file $report -append {report_tns -max -digits 1}
  tee -file $report -append {report_worst_slack -min -digits 1}
  tee -file $report -append {report_tns -min -digits 1}
  tee -file $report -append {report_design_area}
  tee -file $report -append {report_vt_share}
  tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  tee -file $paths -append -quiet {report_checks -path_delay max -group_path_count 20 -format end}
  tee -file $paths -append -quiet {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1}
}

# Give every input port that meets logic directly a buffer of its own, of
# the kind that the port buffering used elsewhere. Port buffering leaves
# some inputs out, and repairs take out a buffer added later unless it is
# held by dont_touch.
proc buffer_bare_inputs {} {
  set block [ord::get_db_block]
  set master ""
  set bare {}
  foreach port [all_inputs -no_clocks] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set master [[[[lindex $loads 0] getInst] getMaster] getName]
    } elseif {[llength $loads] > 0} {
      lappend bare $net
    }
  }
  if {[llength $bare] > 0 && $master eq ""} {
    error "no port buffer to copy for [llength $bare] bare inputs"
  }
  foreach net $bare {
    set name [regsub -all {\W} [$net getName] _]
    set buffer [insert_buffer -buffer_cell $master -net [string map {[ \\[ ] \\]} [$net getName]] \
      -buffer_name ${name}_port -net_name ${name}_port]
    set_dont_touch $buffer
    puts "ports: [$net getName] buffered"
  }
  puts "ports: [llength $bare] bare inputs buffered"
}

# Rise arrival at a clock pin, midway between early and late, or empty
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Latency and spread of the tree at the registers of each scene, and the
# arrival at each macro clock pin against the registers' mean
proc report_clock_tree {stage label} {
  set dir [stage_dir $stage]
  file mkdir $dir
  set report [file join $dir clock_$label.txt]
  set out [open $report w]
  set registers {}
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
          lappend macros "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    } elseif {[$master isSequential]} {
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
        lappend registers "[$inst getName]/CLK"
      }
    }
  }
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    set times {}
    foreach name $registers {
      set time [clock_arrival [get_pins $name] $scene]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {[llength $times] == 0} {
      puts $out "$scene: no register clock pin has a propagated arrival"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $out [format "%s: %d registers, latency min %.1f mean %.1f max %.1f, spread %.1f ps" \
      $scene [llength $times] $low $mean $high [expr {$high - $low}]]
    foreach name $macros {
      set time [clock_arrival [get_pins $name] $scene]
      if {$time ne ""} {
        puts $out [format "%s: %-44s %.1f ps, %+.1f against the registers' mean" $scene $name $time [expr {$time - $mean}]]
      }
    }
  }
  close $out
  set out [open $report a]
  with_output_to_variable skew {report_clock_skew -digits 1}
  puts $out $skew
  close $out
  puts "$stage: clock tree $label"
  puts -nonewline [exec cat $report]
}

# Check the supply grid, and that every macro's supply pins meet vias of
# the grid from their own layer, which check_power_grid does not tell
proc check_supplies {nets} {
  foreach net $nets {
    check_power_grid -net $net
  }
  set block [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set pin_layers {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          lappend pin_layers [[$geometry getTechLayer] getName]
        }
      }
      set vias 0
      if {$net ne "NULL"} {
        foreach wire [$net getSWires] {
          foreach shape [$wire getWires] {
            if {![$shape isVia] || [$shape xMin] < [$box xMin] || [$shape xMax] > [$box xMax]
                || [$shape yMin] < [$box yMin] || [$shape yMax] > [$box yMax]} {
              continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getBlockVia]
            }
            if {[[$via getBottomLayer] getName] in $pin_layers} {
              incr vias
            }
          }
        }
      }
      puts [format "supply: %s/%s on %s, %d vias from its pins up to the grid" [$inst getName] \
        [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "no net" : [$net getName]}] $vias]
      if {$vias == 0} {
        incr faults
      }
    }
  }
  if {$faults > 0} {
    error "supply: $faults macro supply pins do not reach the grid"
  }
}

# Worst slack of one side, max or min, in ps
proc worst_slack {side} {
  with_output_to_variable text [list report_worst_slack -$side -digits 3]
  if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
    error "no worst $side slack in: $text"
  }
  return $slack
}

# Gcell edges over capacity in a congestion report of the global router,
# and their overflow by direction
proc report_overflow {report} {
  set edges 0
  array set overflow {Horizontal 0 Vertical 0}
  if {[file exists $report]} {
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {violation type: (\w+) congestion} $line -> direction]} {
        incr edges
      } elseif {[regexp {congestion:([0-9]+)} $line -> tracks]} {
        incr overflow($direction) $tracks
      }
    }
    close $handle
  }
  puts "overflow: $edges gcell edges over capacity, by $overflow(Horizontal) horizontal and $overflow(Vertical) vertical tracks"
  return $edges
}

# Markers in a violation report of the detailed router
proc count_markers {report} {
  if {![file exists $report]} {
    error "no violation report $report"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  return [regexp -all {violation type:} $text]
}

# Count the ends that miss hold, by the kind of pin they end on
proc report_hold_ends {} {
  with_output_to_variable text {report_checks -path_delay min -slack_max 0 -group_path_count 100000 -format end}
  array set count {sram 0 scan 0 data 0 port 0 other 0}
  set groups {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\(?(\S*?)\)?\s+-?[0-9.]+\s+-?[0-9.]+\s+(-[0-9.]+)} $line -> end cell slack]} {
      continue
    }
    if {[string match fakeram* $cell]} {
      incr count(sram)
      dict incr groups [file dirname $end]
    } elseif {[string match */SI $end]} {
      incr count(scan)
    } elseif {[string match */D $end]} {
      incr count(data)
      set group [regsub {(\\?\[[0-9]+\\?\])?(\$.*)?/D$} $end {}]
      dict incr groups $group
    } elseif {[string first / $end] < 0} {
      incr count(port)
    } else {
      incr count(other)
    }
  }
  puts [format "hold misses: %d at SRAM inputs, %d at scan inputs, %d at data inputs, %d at ports, %d elsewhere" \
    $count(sram) $count(scan) $count(data) $count(port) $count(other)]
  foreach {group number} [lrange [lsort -integer -decreasing -stride 2 -index 1 $groups] 0 23] {
    puts "hold misses: $number at $group"
  }
}

# Place ports along the west or east edge from low to high in the order
# given, spread evenly and alternating over the layers, each on a track of
# its layer outside the bands that a layer's dict entry in blocked lists.
# The die's y grid is kept, so a tile flipped about its y axis keeps every
# pin where it was.
proc place_edge_pins {side names low high layers {blocked {}} {length 0.5}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
  set x [expr {$side eq "west" ? $length / 2.0 : $die_width - $length / 2.0}]
  set count [llength $names]
  if {$count == 0} {
    return
  }
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set pattern [[$block findTrackGrid $layer] getGridPatternY 0]
    set origin($layer_name) [expr {double([lindex $pattern 0]) / $dbu}]
    set pitch($layer_name) [expr {double([lindex $pattern 2]) / $dbu}]
    set width($layer_name) [expr {double([$layer getWidth]) / $dbu}]
    set last($layer_name) -1e9
  }
  set step [expr {($high - $low) / $count}]
  set index 0
  foreach name $names {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set wanted [expr {$low + ($index + 0.5) * $step}]
    set track [expr {round(($wanted - $origin($layer_name)) / $pitch($layer_name))}]
    set y [expr {$origin($layer_name) + $track * $pitch($layer_name)}]
    while {$y < $last($layer_name) + 2 * $pitch($layer_name) - 1e-6 || [in_band $y $blocked $layer_name]} {
      set y [expr {$y + $pitch($layer_name)}]
    }
    if {$y > $high} {
      error "place_edge_pins: $count pins do not fit between $low and $high um on $side"
    }
    set last($layer_name) $y
    place_pin -pin_name $name -layer $layer_name -location [list $x $y] \
      -pin_size [list $length $width($layer_name)]
    incr index
  }
  puts [format "pins: %d on the %s edge from %.2f to %.2f um on %s" $count $side $low $high [join $layers ,]]
}

# The registers next to the ports: those whose D pin a port reaches, and
# those that drive a port, through buffers and inverters only. Macros and
# hardened blocks are never taken, since a fence would hold no cell of theirs
# and only tie them to a region.
proc port_registers {bterm} {
  set net [$bterm getNet]
  set found {}
  for {set step 0} {$step < 4 && $net ne "NULL"} {incr step} {
    set next "NULL"
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
          set next [[[$iterm getInst] getFirstOutput] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "D" && [$master isSequential] && ![$master isBlock]} {
          lappend found [$iterm getInst]
        }
      }
    } else {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          break
        } elseif {[$master isSequential]} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
          set next [[$inst getFirstInput] getNet]
        }
      }
    }
    set net $next
  }
  return $found
}

# Hold the port registers in boxes of the given depth and height along the
# edge of their pins, each in the box level with its pin, so that every port
# is registered close to its pin
proc fence_port_registers {depth height} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set reach [expr {round($depth * $dbu)}]
  set bands [expr {max(1, round(double([$core dy]) / ($height * $dbu)))}]
  set step [expr {double([$core dy]) / $bands}]
  set count(west) 0
  set count(east) 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$bterm getBBox]
    set side [expr {[$pin xMin] < $middle ? "west" : "east"}]
    set band [expr {min($bands - 1, max(0, int((([$pin yMin] + [$pin yMax]) / 2 - [$core yMin]) / $step)))}]
    set key $side$band
    if {![info exists region($key)]} {
      set region($key) [odb::dbRegion_create $block port_registers_$key]
      $region($key) setRegionType INCLUSIVE
      set low [expr {[$core yMin] + round($band * $step)}]
      set high [expr {[$core yMin] + round(($band + 1) * $step)}]
      if {$side eq "west"} {
        odb::dbBox_create $region($key) [$core xMin] $low [expr {[$core xMin] + $reach}] $high
      } else {
        odb::dbBox_create $region($key) [expr {[$core xMax] - $reach}] $low [$core xMax] $high
      }
    }
    foreach inst [port_registers $bterm] {
      if {[$inst getRegion] eq "NULL"} {
        $region($key) addInst $inst
        incr count($side)
      }
    }
  }
  puts [format "fence: %d port registers held within %s x %.1f um of their pins on the west edge, %d on the east edge" \
    $count(west) $depth [expr {$step / $dbu}] $count(east)]
}

proc in_band {y blocked layer_name} {
  if {![dict exists $blocked $layer_name]} {
    return 0
  }
  foreach band [dict get $blocked $layer_name] {
    if {$y >= [lindex $band 0] && $y <= [lindex $band 1]} {
      return 1
    }
  }
  return 0
}

# Names of a bus's bits from low to high
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
