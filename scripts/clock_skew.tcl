# Clock skew across both levels

# Run alone, or sourced by the flat timing session once mode func is constrained
set skew_alone [expr {![info exists flat_corner]}]
if {$skew_alone} {
  set ::env(FLAT_NAME) "clock skew"
  source [file join [file dirname [info script]] flat_session.tcl]
  flat_constrain func
}

set session_name $flat_name
set flat_name "clock skew"
if {[catch {
  set clock_name [flat_setting SKEW_CLOCK core_clk]
  set limit_ps [flat_setting SKEW_LIMIT_PS 120]
  set skew_dir [flat_setting FLAT_OUT]
  file mkdir $skew_dir
  set clock [get_clocks -quiet $clock_name]
  if {$clock eq ""} {
    flat_error "mode func has no clock $clock_name"
  }

  # Collect the sinks: register clock pins and SRAM clock pins. Clock gates
  # drive the tree rather than end it, so they are left out.
  set sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach pin [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram7_*" *] -filter "lib_pin_name == clk"] {
    dict set sinks [get_full_name $pin] $pin
  }
  set gates 0
  set arrivals {}
  set other_clocks 0
  dict for {name pin} $sinks {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} {
      incr gates
      continue
    }
    set clocks [lmap one [get_property $pin clocks] {get_name $one}]
    if {$clock_name ni $clocks} {
      incr other_clocks
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      flat_error "no arrival at $name (max '$late', min '$early')"
    }
    lappend arrivals [list $name $early $late [expr {($early + $late) / 2.0}]]
  }
  if {[llength $arrivals] < 2} {
    flat_error "[llength $arrivals] sinks of $clock_name found"
  }

  # Count the sinks of each level and of each tile
  set tile_sinks 0
  set per_tile [dict create]
  foreach instance $tile_instances {
    dict set per_tile $instance 0
  }
  foreach sink $arrivals {
    set instance [lindex [split [lindex $sink 0] /] 0]
    if {[dict exists $per_tile $instance]} {
      dict incr per_tile $instance
      incr tile_sinks
    }
  }
  dict for {instance count} $per_tile {
    if {$count == 0} {
      flat_error "no sink of $clock_name found in $instance"
    }
  }
  puts "clock skew: $clock_name at corner $flat_corner reaches [llength $arrivals] sinks,\
    $tile_sinks in the tiles and [expr {[llength $arrivals] - $tile_sinks}] in the top\
    ($gates clock gates and $other_clocks sinks of other clocks left out)"
  if {$tile_sinks == 0 || $tile_sinks == [llength $arrivals]} {
    flat_error "the sinks do not span both levels"
  }

  # Skew from the mean of early and late arrival, which takes out the
  # symmetric derates. Late against early is printed beside it.
  set sorted [lsort -real -index 3 $arrivals]
  lassign [lindex $sorted 0] first_name first_early first_late first_mid
  lassign [lindex $sorted end] last_name last_early last_late last_mid
  set skew [expr {$last_mid - $first_mid}]
  set late_max [tcl::mathfunc::max {*}[lmap sink $arrivals {lindex $sink 2}]]
  set early_min [tcl::mathfunc::min {*}[lmap sink $arrivals {lindex $sink 1}]]
  set spread [expr {$late_max - $early_min}]

  set stream [open $skew_dir/arrivals_$flat_corner.tsv w]
  puts $stream "sink\tearly_ps\tlate_ps\tmean_ps"
  foreach sink $sorted {
    puts $stream [join $sink \t]
  }
  close $stream

  # Print the ten earliest and latest sinks
  puts "clock skew: earliest sinks (mean arrival in ps)"
  foreach sink [lrange $sorted 0 9] {
    puts [format "clock skew:   %8.2f  %s" [lindex $sink 3] [lindex $sink 0]]
  }
  puts "clock skew: latest sinks"
  foreach sink [lrange $sorted end-9 end] {
    puts [format "clock skew:   %8.2f  %s" [lindex $sink 3] [lindex $sink 0]]
  }
  puts [format "clock skew: late maximum against early minimum, with derates: %.2f ps" $spread]

  set verdict [format "%s skew at %s is %.2f ps, between %s (%.2f ps) and %s (%.2f ps)" \
    $clock_name $flat_corner $skew $first_name $first_mid $last_name $last_mid]
  set stream [open $skew_dir/summary_$flat_corner.tsv w]
  puts $stream [format "%s\t%s\t%.2f\t%.2f\t%s\t%s" $flat_corner $clock_name $skew $spread $first_name $last_name]
  close $stream
} message]} {
  flat_error $message
}
puts "clock skew: arrivals in $skew_dir/arrivals_$flat_corner.tsv, run time [flat_elapsed]"
if {$skew > $limit_ps} {
  puts "clock skew: FAIL $verdict, above the $limit_ps ps limit"
  set skew_status 1
} else {
  puts "clock skew: PASS $verdict, within the $limit_ps ps limit"
  set skew_status 0
}
if {$skew_alone} {
  exit $skew_status
}
set flat_name $session_name
