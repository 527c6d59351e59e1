# Clock plan figures

# Latest rising arrival of any clock at a pin or port in one scene, in ps
proc latest_arrival {name scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins_or_ports $name]]
  set latest ""
  foreach {all early late} [regexp -all -inline {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
    set middle [expr {($early + $late) / 2.0}]
    if {$latest eq "" || $middle > $latest} {
      set latest $middle
    }
  }
  if {$latest eq ""} {
    error "clock: no rising clock arrival at $name in $scene"
  }
  return $latest
}

# Rising arrival of one named clock at a pin or port in one scene, in ps
proc clock_arrival_of {name clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins_or_ports $name]]
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    error "clock: no rising arrival of $clock at $name in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

proc get_pins_or_ports {name} {
  if {[string first / $name] < 0} {
    return [get_ports $name]
  }
  return [get_pins $name]
}

proc mean_arrival {names scene} {
  set total 0.0
  foreach name $names {
    set total [expr {$total + [latest_arrival $name $scene]}]
  }
  return [expr {$total / [llength $names]}]
}

# The tile's own insertion delay from its Liberty view, at the edge rate
# that its clock pin sees: the latest register's, max_clock_tree_path
proc tile_insertion {lib slew} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set start [string first {pin("clk")} $text]
  set arc [string first {max_clock_tree_path} $text $start]
  if {$start < 0 || $arc < 0
      || ![regexp -start $arc {cell_rise\((\w+)\)\s*.\s*values\("([^"]+)"\)} $text -> template values]
      || [set table [string first "lu_table_template($template)" $text]] < 0
      || ![regexp -start $table {index_1\("([^"]+)"\)} $text -> index]} {
    error "clock: no max_clock_tree_path on clk in $lib"
  }
  set index [split $index ,]
  set values [split $values ,]
  for {set step 1} {$step < [llength $index] - 1 && $slew > [lindex $index $step]} {incr step} {}
  set low [lindex $index [expr {$step - 1}]]
  set high [lindex $index $step]
  set share [expr {double($slew - $low) / ($high - $low)}]
  set before [lindex $values [expr {$step - 1}]]
  return [expr {$before + $share * ([lindex $values $step] - $before)}]
}

proc rise_slew {name scene} {
  with_output_to_variable text [list report_slews -scene $scene -digits 3 [get_pins_or_ports $name]]
  if {![regexp {\^\s+(-?[0-9.]+)} $text -> slew] && ![regexp {(-?[0-9.]+)} $text -> slew]} {
    error "clock: no slew at $name in $scene"
  }
  return $slew
}

proc pll_load {pll_inst} {
  with_output_to_variable text [list report_net -digits 2 [[[$pll_inst findITerm clk_out] getNet] getName]]
  if {![regexp {Total capacitance:\s*[0-9.]+-([0-9.]+)} $text -> load]} {
    error "clock: no load on the PLL output in: $text"
  }
  return $load
}

# The test view: the test clock through both clock muxes, as in shift and
# capture, by a propagated probe clock on its port in place of the function
# mode's cases on the muxes' selects and on the port. An ideal probe gives
# no arrival of its own, only the derated range from zero. A clock defined
# on a port hides the others there, so each forwarded clock port gets a
# probe clock generated from the test clock, as the test modes' SDC has.
proc test_view {on {ports {}}} {
  set selects [get_pins {u_clocks.u_core_clock_mux.u_select_inv/A u_clocks.u_core_clock_mux.u_cell/B2
    u_clocks.u_apb_clock_mux.u_select_inv/A u_clocks.u_apb_clock_mux.u_cell/B2}]
  unset_case_analysis $selects
  unset_case_analysis [get_ports test_clk]
  if {$on} {
    set_case_analysis 1 $selects
    create_clock -name test_probe -period 10000 [get_ports test_clk]
    set_propagated_clock [get_clocks test_probe]
    set index 0
    foreach port $ports {
      create_generated_clock -name test_forward_$index -source [get_ports test_clk] -master_clock test_probe \
        -divide_by 1 -add [get_ports $port]
      set_propagated_clock [get_clocks test_forward_$index]
      incr index
    }
  } else {
    foreach clock [get_clocks -quiet test_forward_*] {
      delete_clock $clock
    }
    delete_clock [get_clocks test_probe]
    set_case_analysis 0 $selects
    set_case_analysis 0 [get_ports test_clk]
  }
}

# Arrivals at the spine registers, the tile clock pins with the tile's own
# insertion, the forwarded clock ports, the reference edge at the PLL and
# the PLL load, at both corners, into a file and the log. Each forwarded
# clock must reach its port within the window around the mean arrival at
# the top's registers, on core_clk and on the test clock, or the stage
# fails. FORWARDED_WINDOW_PS narrows the window to try the check.
proc report_clock_plan {file} {
  global tile_master block_libs forwarded_window_ps
  set window $forwarded_window_ps
  if {[info exists ::env(FORWARDED_WINDOW_PS)]} {
    set window $::env(FORWARDED_WINDOW_PS)
  }
  set outside {}
  set block [ord::get_db_block]
  set registers {}
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend registers $name
    }
  }
  set tile_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
      lappend tile_pins "[$inst getName]/clk"
    }
  }
  set ports [concat fwd_clk_south [lmap index {0 1 2 3 4 5 6 7} {string cat "fwd_clk_core\[" $index "\]"}]]
  set lines {}
  foreach scene {slow fast} {
    set times [lmap name $registers {latest_arrival $name $scene}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set slew [rise_slew [lindex $tile_pins 0] $scene]
    set insertion [tile_insertion [lindex $block_libs($scene) end] $slew]
    lappend lines [format "%s: %d spine registers from %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" $scene \
      [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    set all $times
    set pins {}
    foreach name $tile_pins {
      set time [latest_arrival $name $scene]
      lappend pins $time
      lappend all [expr {$time + $insertion}]
      lappend lines [format "%s: %-20s %.1f ps, its registers at %.1f ps, %+.1f ps against the spine's mean" $scene \
        $name $time [expr {$time + $insertion}] [expr {$time + $insertion - $mean}]]
    }
    lappend lines [format "%s: tile clock pins spread %.1f ps, the tile's own insertion %.1f ps at a %.1f ps edge" $scene \
      [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}] $insertion $slew]
    lappend lines [format "%s: spine registers and tile registers spread %.1f ps" $scene \
      [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    foreach port $ports {
      set time [latest_arrival $port $scene]
      set offset [expr {$time - $mean}]
      lappend lines [format "%s: %-20s %.1f ps, %+.1f ps against the spine's mean" $scene $port $time $offset]
      if {abs($offset) > $window} {
        lappend outside [format "%s core_clk %s %+.1f ps" $scene $port $offset]
      }
    }
    lappend lines [format "%s: reference clock edge at the PLL %.1f ps" $scene [rise_slew u_pll/ref_clk $scene]]
  }
  lappend lines [format "PLL output load %.2f fF" [pll_load [$block findInst u_pll]]]

  # Both domains on the test clock, from a sample of each
  set apb_sample {}
  set index 0
  foreach pin [all_registers -rise_clock apb_clk -edge_triggered -clock_pins] {
    if {[incr index] % 10 == 0} {
      lappend apb_sample [get_full_name $pin]
    }
  }
  set core_sample {}
  for {set index 0} {$index < [llength $registers]} {incr index 10} {
    lappend core_sample [lindex $registers $index]
  }
  set apb_registers [lmap pin [all_registers -rise_clock apb_clk -edge_triggered -clock_pins] {get_full_name $pin}]
  test_view 1 $ports
  foreach scene {slow fast} {
    set apb [mean_arrival $apb_sample $scene]
    set core [mean_arrival $core_sample $scene]
    lappend lines [format "%s: test clock at the APB registers %.1f ps, at the spine registers %.1f ps, %+.1f ps" \
      $scene $apb $core [expr {$apb - $core}]]

    # Every register of the top runs on the test clock here
    set mean [mean_arrival [concat $registers $apb_registers] $scene]
    lappend lines [format "%s: test clock at the top's %d registers, mean %.1f ps" $scene \
      [expr {[llength $registers] + [llength $apb_registers]}] $mean]
    set index 0
    foreach port $ports {
      set time [clock_arrival_of $port test_forward_$index $scene]
      incr index
      set offset [expr {$time - $mean}]
      lappend lines [format "%s: test clock at %-20s %.1f ps, %+.1f ps against the mean" $scene $port $time $offset]
      if {abs($offset) > $window} {
        lappend outside [format "%s test_clk %s %+.1f ps" $scene $port $offset]
      }
    }
  }
  test_view 0
  lappend lines [format "forwarded clocks outside the %.0f ps window: %d" $window [llength $outside]]
  set handle [open $file w]
  puts $handle [join $lines "\n"]
  close $handle
  foreach line $lines {
    puts "clock: $line"
  }
  if {[llength $outside]} {
    error "clock: [llength $outside] forwarded clock arrivals lie outside the $window ps window: [join $outside {, }]"
  }
}
