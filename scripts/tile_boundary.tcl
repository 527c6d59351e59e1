# Tile boundary timing at the top

proc boundary_setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  boundary_error "environment variable $name is not set"
}

proc boundary_error {message} {
  puts "tile boundary: ERROR $message"
  exit 2
}

proc boundary_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    boundary_error "cannot read $path (missing or empty)"
  }
  return $path
}

# Keep a finite time, or nothing for an untimed pin
proc boundary_time {value} {
  if {[string is double -strict $value] && abs($value) < 1e20} {
    return $value
  }
  return ""
}

set corner [boundary_setting BOUNDARY_CORNER]
set mode [boundary_setting BOUNDARY_MODE func]
if {![dict exists {SS max FF min} $corner]} {
  boundary_error "corner $corner is neither SS nor FF"
}
if {![dict exists {func core_clk shift test_clk capture test_clk} $mode]} {
  boundary_error "mode $mode is neither func, shift nor capture"
}
set side [dict get {SS max FF min} $corner]
set top_run [boundary_setting BOUNDARY_TOP_RUN]
set tile_run [boundary_setting BOUNDARY_TILE_RUN]
set tile_views [boundary_setting BOUNDARY_TILE_VIEWS]
set tile_count [boundary_setting BOUNDARY_TILES 8]
set work [boundary_setting BOUNDARY_WORK]
set report_dir [boundary_setting BOUNDARY_OUT]/${mode}_$corner
file mkdir $work $report_dir
file delete $report_dir/worst_paths.rpt
set start [clock seconds]
proc boundary_elapsed {} {
  return "[expr {[clock seconds] - $::start}] s"
}

# Group the tile's pins. The scan pins are judged in shift, because they
# carry data only in the test modes and the top's function mode leaves them
# untimed. The scan enable is judged in capture, where it switches, since
# shift holds it at 1.
set groups {
  ingress {ing_*}
  egress {egr_*}
  {credit lanes} {cmp_*}
  {core port} {core_*}
  {power manager} {pm_*}
  {reset and status} {rst rst_done link_up stat_rel_ignored}
  {scan enable} {scan_en}
  scan {scan_*}
}
set judged [dict get {
  func {ingress egress {credit lanes} {core port} {power manager} {reset and status}}
  shift {scan}
  capture {{scan enable}}
} $mode]

# Read the budgets from the tile's own SDC of the mode
set tile_sdc [boundary_file [boundary_setting BOUNDARY_TILE_SDC constraints/stash_tile/$mode.sdc]]
set budget_entries {}
set uncertainty {}
proc boundary_record_delay {direction args} {
  set sides {max min}
  set positional {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -max - -min { set sides [string range $word 1 end] }
      -clock - -reference_pin { incr index }
      -rise - -fall - -add_delay - -clock_fall - -network_latency_included - -source_latency_included {}
      default { lappend positional $word }
    }
  }
  lassign $positional delay ports
  if {[llength $positional] != 2 || ![string is double -strict $delay] || [lindex $ports 0] ne "ports"} {
    boundary_error "cannot read set_${direction}_delay $args"
  }
  foreach pattern [lrange $ports 1 end] {
    foreach one $sides {
      lappend ::budget_entries [list $direction $one $pattern $delay]
    }
  }
}
proc boundary_record_uncertainty {args} {
  foreach {flag value} $args {
    if {$flag in {-setup -hold} && [string is double -strict $value]} {
      dict set ::uncertainty [string range $flag 1 end] $value
    }
  }
}
proc boundary_source {path} {
  # Skip the sign-off helper, which needs a timing session
  if {$path eq "/opt/signoff/sdc.tcl"} {
    return
  }
  $::reader eval [list real_source [boundary_file $path]]
}
set reader [interp create]
$reader eval {
  rename source real_source
  proc unknown {args} { return "" }
  proc get_ports {patterns} { return [list ports {*}$patterns] }
  proc at_mean_arrival {clock} { return [list -clock $clock] }
}
$reader alias source boundary_source
$reader alias set_input_delay boundary_record_delay input
$reader alias set_output_delay boundary_record_delay output
$reader alias set_clock_uncertainty boundary_record_uncertainty
if {[catch {$reader eval [list real_source $tile_sdc]} message]} {
  boundary_error "$tile_sdc: $message"
}
interp delete $reader
if {![llength $budget_entries] || ![dict exists $uncertainty setup] || ![dict exists $uncertainty hold]} {
  boundary_error "no port budgets or clock uncertainty found in $tile_sdc"
}
puts "tile boundary: [llength $budget_entries] budget entries from $tile_sdc,\
  uncertainty [dict get $uncertainty setup] ps setup and [dict get $uncertainty hold] ps hold"

# Find the budget of a pin, where the last entry that names it wins
proc boundary_budget {direction side pin} {
  set found ""
  foreach entry $::budget_entries {
    lassign $entry entry_direction entry_side pattern delay
    if {$entry_direction eq $direction && $entry_side eq $side
        && [string match [string map {[ \\[ ] \\]} $pattern] $pin]} {
      set found $delay
    }
  }
  return $found
}

# Read the tile's mean insertion from the sinks of its own sign-off run
set tile_clock [dict get {func core_clk shift test_clk capture test_clk} $mode]
set sink_report [boundary_file $tile_run/timing/$mode/$corner/sta.tsv]
set stream [open $sink_report]
set sink_count 0
set sink_sum 0.0
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "sink" && [lindex $fields 1] eq $tile_clock} {
    set latency [lindex $fields 3]
    if {![string is double -strict $latency]} {
      boundary_error "cannot read the sink line '$line' in $sink_report"
    }
    incr sink_count
    set sink_sum [expr {$sink_sum + $latency}]
  }
}
close $stream
if {$sink_count == 0} {
  boundary_error "no sink of $tile_clock in $sink_report"
}
# Convert the report's ns
set insertion [expr {$sink_sum / $sink_count * 1000.0}]
puts [format "tile boundary: tile insertion %.1f ps, the mean of %d %s sinks in %s" \
  $insertion $sink_count $tile_clock $sink_report]

# Load the corner's libraries
set tile_view [dict get {SS slow FF fast} $corner]
set pll_view [dict get {SS ss FF ff} $corner]
set lib_dir [boundary_setting FLOW_HOME]/platforms/asap7/lib/NLDM
set liberty_files {}
if {[catch {
  foreach flavor {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend liberty_files [boundary_file $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$date.lib.gz]
    }

    # Drop the condition on the clock gates' clock arcs in a run-time copy.
    # OpenSTA passes no rising edge through an ICG whose ENA or SE is held at
    # 1, and the tiles' root gates sit on such a path in shift mode.
    set source [boundary_file $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib]
    set stream [open $source]
    set text [read $stream]
    close $stream
    if {[regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text] == 0} {
      boundary_error "no ICG clock arc condition found in $source"
    }
    set copy $work/[file tail $source]
    set stream [open $copy w]
    puts -nonewline $stream $text
    close $stream
    lappend liberty_files $copy
  }
  lappend liberty_files [boundary_file $lib_dir/fakeram7_64x256.lib] [boundary_file $lib_dir/fakeram7_256x34.lib]
  lappend liberty_files [boundary_file [file normalize views/cluster_pll/cluster_pll_$pll_view.lib]]
  lappend liberty_files [boundary_file $tile_views/stash_tile_$tile_view.lib]
} message]} {
  boundary_error "cannot prepare the libraries: $message"
}

# Load the top with each tile as its view
set top_netlist [boundary_file $top_run/layout/final.v]
set top_spef [boundary_file [boundary_setting BOUNDARY_TOP_SPEF $top_run/parasitics/$corner.spef]]
if {[catch {
  puts "tile boundary: mode $mode, corner $corner, [llength $liberty_files] Liberty files, tile view $tile_view"
  suppress_msg 1212
  foreach file $liberty_files {
    read_liberty $file
  }
  puts "tile boundary: top netlist $top_netlist"
  read_verilog $top_netlist
  if {![link_design stash_cluster]} {
    boundary_error "cannot link stash_cluster"
  }
  set tile_instances [lsort [lmap cell [get_cells -filter "ref_name == stash_tile" *] {get_full_name $cell}]]
  if {[llength $tile_instances] != $tile_count} {
    boundary_error "found [llength $tile_instances] stash_tile instances, $tile_count expected"
  }
  puts "tile boundary: top parasitics $top_spef"
  read_spef $top_spef
  puts "tile boundary: loaded, [llength $tile_instances] tiles ([boundary_elapsed])"
} message]} {
  boundary_error "cannot load the design: $message"
}

# Constrain the mode with the top's SDC
set top_sdc [boundary_file constraints/stash_cluster/$mode.sdc]
set ::clock_tree_built 1
if {[catch {source $top_sdc} message]} {
  boundary_error "$top_sdc: $message"
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
puts "tile boundary: constrained from $top_sdc ([boundary_elapsed])"

if {[catch {
  # Count loaded nets without parasitics
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    boundary_error "cannot parse report_parasitic_annotation: [string range $text 0 200]"
  }
  set bare 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
      incr bare
    }
  }
  puts "tile boundary: $unannotated unannotated and $partial partially annotated drivers, $bare of them with loads"
  if {$bare || $partial} {
    boundary_error "$bare loaded and $partial partially annotated drivers lack parasitics"
  }

  # Note the top's own reference. Here the tiles' clk pins count among the
  # registers, which a sign-off session in the router leaves out as macros,
  # so the mean is shown both ways.
  lassign [::clock_arrival::measure $tile_clock] top_clock top_pins top_means
  set spine_sum 0.0
  set spine_count 0
  dict for {pin corners} $top_pins {
    if {[get_property [$pin instance] ref_name] ne "stash_tile"} {
      set spine_sum [expr {$spine_sum + [lindex [dict values $corners] 0]}]
      incr spine_count
    }
  }
  puts [format "tile boundary: top's mean %s arrival %.1f ps over %d clock pins, %.1f ps without the tiles' clk pins" \
    $top_clock [expr {[lindex [dict values $top_means] 0] * 1e12}] [dict size $top_pins] \
    [expr {$spine_sum / $spine_count * 1e12}]]
  foreach name [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $name ,] clock_name reference_pin
    puts "tile boundary: top's $clock_name budgets count from $reference_pin"
  }
  sta::worst_slack_cmd max

  # Measure every tile pin against the tile's own reference
  set pin_table [open $report_dir/pins.tsv w]
  puts $pin_table "instance\tpin\tgroup\tdirection\tside\tfigure_ps\tbudget_ps\tmargin_ps\tclk_early_ps\tclk_late_ps\treference_ps"
  set worst {}
  set measured {}
  set missed {}
  set constant {}
  set untimed {}
  set skipped 0
  set worst_slack ""
  set clk_arrivals {}
  foreach instance $tile_instances {
    set clk_pin [get_pins $instance/clk]
    set early [boundary_time [get_property $clk_pin arrival_min_rise]]
    set late [boundary_time [get_property $clk_pin arrival_max_rise]]
    set clocks [lmap one [get_property $clk_pin clocks] {get_name $one}]
    if {$early eq "" || $late eq "" || $clocks ne [list $tile_clock]} {
      boundary_error "$instance/clk has no single $tile_clock arrival (clocks '$clocks', early '$early', late '$late')"
    }
    set period [get_property [get_clocks $tile_clock] period]

    # Count from midway between the early and late arrival at clk, as the
    # sign-off helper measures each register
    set clk_arrival [expr {($early + $late) / 2.0}]
    set reference [expr {$clk_arrival + $insertion}]
    dict set clk_arrivals $instance $clk_arrival
    puts [format "tile boundary: %s/clk at %.1f ps (early %.1f, late %.1f), registers at %.1f ps" \
      $instance $clk_arrival $early $late $reference]

    foreach pin [get_pins -of_objects [get_cells $instance]] {
      set name [get_property $pin lib_pin_name]
      if {$name eq "clk"} continue
      set direction [dict get {input input output output} [get_property $pin direction]]
      set group ""
      dict for {label patterns} $groups {
        foreach pattern $patterns {
          if {[string match $pattern $name]} {
            set group $label
            break
          }
        }
        if {$group ne ""} break
      }
      if {$group eq ""} {
        boundary_error "tile pin $name belongs to no group"
      }
      if {$group ni $judged} {
        incr skipped
        continue
      }
      set budget [boundary_budget $direction $side $name]
      if {$budget eq ""} {
        boundary_error "the tile's SDC gives $name no $side $direction delay"
      }
      if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        lappend constant "$instance/$name"
        continue
      }

      # Take the data arrival at an input. At an output take the time by
      # which the top needs the data (max) or after which it allows a change
      # (min), as the output delay that the tile's own check saw. The clock
      # uncertainty is taken off once, since the tile's check applies it.
      set times {}
      foreach edge {rise fall} {
        set arrival [boundary_time [get_property $pin arrival_${side}_$edge]]
        if {$direction eq "input"} {
          if {$arrival ne ""} {
            lappend times $arrival
          }
          continue
        }
        set slack [boundary_time [get_property $pin slack_${side}_$edge]]
        if {$arrival ne "" && $slack ne ""} {
          lappend times [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
        }
      }
      if {![llength $times]} {
        lappend untimed "$instance/$name"
        continue
      }

      # Keep the top's own slack at the pin, against the tile's view
      set slack [boundary_time [get_property $pin slack_$side]]
      if {$slack ne "" && ($worst_slack eq "" || $slack < [lindex $worst_slack 0])} {
        set worst_slack [list $slack $instance/$name]
      }
      if {$direction eq "input"} {
        set time [tcl::mathfunc::$side {*}$times]
        set figure [expr {$time - $reference}]
      } elseif {$side eq "max"} {
        set figure [expr {$period + $reference - [dict get $uncertainty setup] - [tcl::mathfunc::min {*}$times]}]
      } else {
        set figure [expr {$reference + [dict get $uncertainty hold] - [tcl::mathfunc::max {*}$times]}]
      }
      set margin [expr {$side eq "max" ? $budget - $figure : $figure - $budget}]
      puts $pin_table [format "%s\t%s\t%s\t%s\t%s\t%.2f\t%s\t%.2f\t%.2f\t%.2f\t%.2f" \
        $instance $name $group $direction $side $figure $budget $margin $early $late $reference]
      set key [list $group $direction]
      dict incr measured $key
      if {$margin < 0} {
        dict incr missed $key
      }
      if {![dict exists $worst $key] || $margin < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $margin $figure $budget $instance/$name]
      }
    }
  }
  close $pin_table
} message]} {
  boundary_error $message
}

# Judge each group
if {$worst_slack ne ""} {
  puts [format "tile boundary: top's worst %s slack through the judged tile pins %.1f ps at %s" \
    [dict get {max setup min hold} $side] {*}$worst_slack]
}
set clk_values [dict values $clk_arrivals]
puts [format "tile boundary: clk pins from %.1f to %.1f ps, the tile's registers %.1f ps later" \
  [tcl::mathfunc::min {*}$clk_values] [tcl::mathfunc::max {*}$clk_values] $insertion]
if {[llength $constant]} {
  puts "tile boundary: [llength $constant] pins held constant in mode $mode, such as [lrange $constant 0 3]"
}
puts "tile boundary: $skipped pins of groups judged in another mode"
if {[llength $untimed]} {
  boundary_error "[llength $untimed] pins are not timed at the top, such as [lrange $untimed 0 4]"
}
set failed 0
if {[catch {
  set summary [open $report_dir/summary.tsv w]
  foreach group $judged {
    if {![dict exists $measured [list $group input]] && ![dict exists $measured [list $group output]]} {
      boundary_error "no pin of group $group was measured"
    }
    foreach direction {input output} {
      set key [list $group $direction]
      if {![dict exists $worst $key]} continue
      lassign [dict get $worst $key] margin figure budget pin
      set verdict [expr {$margin < 0 ? "FAIL" : "PASS"}]
      if {$margin < 0} {
        incr failed
      }
      set rule [expr {$side eq "max" ? "at most" : "at least"}]
      set misses [expr {[dict exists $missed $key] ? [dict get $missed $key] : 0}]
      set count [dict get $measured $key]
      puts [format "tile boundary: %s %s %s %s: %.1f ps at %s, %s %s ps, %d of %d pins outside, %s" \
        $mode $corner $group $direction $figure $pin $rule $budget $misses $count $verdict]
      puts $summary [format "%s\t%s\t%s\t%s\t%s\t%.2f\t%s\t%s\t%d\t%d\t%s" \
        $mode $corner $group $direction $side $figure $budget $pin $misses $count $verdict]

      # Keep the worst pin's path
      set check [expr {$direction eq "input" ? "-to" : "-through"}]
      report_checks -path_delay $side $check [get_pins $pin] -format full_clock_expanded -digits 2 \
        >> $report_dir/worst_paths.rpt
    }
  }
  close $summary
} message]} {
  boundary_error $message
}

puts "tile boundary: reports in $report_dir, run time [boundary_elapsed]"
if {$failed} {
  puts "tile boundary: FAIL $failed pin groups outside the tile's budgets in mode $mode at corner $corner"
  exit 1
}
puts "tile boundary: PASS mode $mode at corner $corner"
exit 0
