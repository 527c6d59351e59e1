# Flat timing of both levels

set ::env(FLAT_NAME) "flat timing"
source [file join [file dirname [info script]] flat_session.tcl]

set mode [flat_setting FLAT_MODE]
set report_dir [flat_setting FLAT_OUT]/${mode}_$flat_corner
file mkdir $report_dir
if {![dict exists {SS {max min} FF {min}} $flat_corner]} {
  flat_error "corner $flat_corner is neither SS nor FF"
}

flat_constrain $mode

if {[catch {
  # Count loaded nets without parasitics. A driver of a net with no load
  # (an unused macro output, a spare tie cell) has none to carry.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    flat_error "cannot parse report_parasitic_annotation: [string range $text 0 200]"
  }
  set bare {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    if {[get_pins -quiet $name] ne ""} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
      set ends 0
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
      set ends 1
    } else {
      flat_error "cannot find the unannotated driver $name"
    }
    if {$net ne ""} {
      foreach pin [get_pins -quiet -of_objects $net] {
        incr ends [expr {![get_property $pin is_hierarchical]}]
      }
    }
    if {$ends > 1} {
      lappend bare $name
    }
  }
  set stream [open $report_dir/unannotated.txt w]
  puts $stream $text
  close $stream
  puts "flat timing: $unannotated unannotated and $partial partially annotated drivers, [llength $bare] of them with loads"
  if {[llength $bare] || $partial} {
    flat_error "[llength $bare] loaded and $partial partially annotated drivers lack parasitics, such as [lrange $bare 0 4]"
  }

  # Every register must be clocked in this mode
  set registers [all_registers -clock_pins]
  set unclocked {}
  foreach pin $registers {
    if {[llength [get_property $pin clocks]] == 0 && [sta::pin_sim_logic_value $pin] ni {0 1}} {
      lappend unclocked [get_full_name $pin]
    }
  }
  puts "flat timing: [llength $registers] register clock pins, [llength $unclocked] without a clock"
  if {[llength $unclocked]} {
    flat_error "[llength $unclocked] register clock pins carry no clock in mode $mode, such as [lrange $unclocked 0 4]"
  }

  # Report setup at the slow corner and hold at both
  set summary [open $report_dir/summary.tsv w]
  set failed 0
  foreach side [dict get {SS {max min} FF {min}} $flat_corner] {
    set check [dict get {max setup min hold} $side]
    set worst_seconds [sta::worst_slack_cmd $side]
    if {$worst_seconds > 1e-3} {
      flat_error "no $check path was timed in mode $mode"
    }
    set worst [expr {$worst_seconds * 1e12}]
    set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
    set violators [sta::endpoint_violation_count $side]
    report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 2 > $report_dir/$check.rpt
    puts [format "flat timing: %s %s %s: WNS %.2f ps, TNS %.2f ps, %d violating endpoints" \
      $mode $flat_corner $check $worst $total $violators]
    puts $summary [format "%s\t%s\t%s\t%.2f\t%.2f\t%d" $mode $flat_corner $check $worst $total $violators]
    sta::redirect_string_begin
    report_checks -path_delay $side -group_path_count 5 -format end -digits 2
    foreach line [split [sta::redirect_string_end] \n] {
      if {[string trim $line] ne ""} {
        puts "flat timing:   $line"
      }
    }
    if {$worst < 0.0} {
      incr failed
    }
  }
  close $summary
} message]} {
  flat_error $message
}

# Measure the skew in the same session when asked
if {$mode eq "func" && [flat_setting FLAT_SKEW 0]} {
  source [file join [file dirname [info script]] clock_skew.tcl]
}

puts "flat timing: reports in $report_dir, run time [flat_elapsed]"
if {$failed} {
  puts "flat timing: FAIL negative slack in mode $mode at corner $flat_corner"
  exit 1
}
puts "flat timing: PASS mode $mode at corner $flat_corner"
exit 0
