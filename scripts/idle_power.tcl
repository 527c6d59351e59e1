# Idle standard-cell power against full load

set ::env(FLAT_NAME) "idle power"
source [file join [file dirname [info script]] flat_session.tcl]

set limit_pct [flat_setting POWER_LIMIT_PCT 15]
set report_dir [flat_setting POWER_OUT]
set scope [flat_setting POWER_SCOPE]
set clock_pin [flat_setting POWER_CLOCK_PIN u_pll/clk_out]
file mkdir $report_dir

flat_constrain func
set scene [sta::cmd_scene]
set clock_period [sta::time_ui_sta [get_property [get_clocks core_clk] period]]

# Find the macros, which are left out
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram7_* || ref_name == cluster_pll" *]
if {[llength $macros] == 0} {
  flat_error "no SRAM macro or PLL instance found"
}
puts "idle power: [llength $macros] macro and PLL instances left out"

# Read the window's duration from its SAIF header
proc saif_duration_ns {file} {
  set stream [open $file]
  set head [read $stream 2000]
  close $stream
  if {![regexp {\(TIMESCALE\s+(\d+)\s*(ps|ns|fs|us)\s*\)} $head -> multiple unit]
      || ![regexp {\(DURATION\s+(\d+)\s*\)} $head -> duration]} {
    flat_error "$file: no TIMESCALE or DURATION in its header"
  }
  set scale [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]
  return [expr {$duration * $multiple * $scale}]
}

# Annotate one window and measure it
proc measure {window file} {
  global scope scene clock_pin clock_period macros report_dir
  set length_ns [saif_duration_ns [flat_file $file]]
  puts "idle power: $window window, [format %.1f $length_ns] ns from $file"
  read_saif -scope $scope $file

  # Every connected pin must carry the simulated activity
  sta::redirect_string_begin
  report_activity_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp -line {^saif\s+(\d+)} $text -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $text -> unannotated]} {
    flat_error "cannot parse report_activity_annotation after $file"
  }
  if {$annotated == 0} {
    flat_error "$file annotated no pin"
  }
  set connected {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^(saif|unannotated|Unannotated pins:)} $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
      if {$pin ne ""} {
        lappend connected $name
      }
      continue
    }
    if {[$pin net] ne "NULL"} {
      lappend connected $name
    }
  }
  puts "idle power: $annotated pins annotated, $unannotated unannotated, of which [llength $connected] connected"
  if {[llength $connected]} {
    flat_error "$file leaves [llength $connected] connected pins unannotated, such as [lrange $connected 0 4]"
  }

  # Check the core clock against its period, which catches a wrong window or unit
  set activity [get_property [get_pins $clock_pin] activity]
  set expected [expr {2.0 / $clock_period}]
  set density [lindex $activity 0]
  if {[lindex $activity 2] ne "saif" || abs($density / $expected - 1.0) > 0.02} {
    flat_error "$clock_pin toggles at $density per second in the $window window ([lindex $activity 2]), [format %.4g $expected] expected"
  }

  set powers [sta::design_power $scene]
  if {[llength $powers] != 24} {
    flat_error "design_power returned [llength $powers] values, 24 expected"
  }
  lassign $powers internal switching leakage total
  set macro_total 0.0
  foreach instance $macros {
    set macro_total [expr {$macro_total + [lindex [sta::instance_power $instance $scene] 3]}]
  }
  set cells [expr {$total - $macro_total}]
  if {!($cells > 0.0)} {
    flat_error "standard-cell power of the $window window is $cells W"
  }
  report_power > $report_dir/$window.rpt
  puts [format "idle power: %s window: total %.3f mW, macros and PLL %.3f mW, standard cells %.3f mW" \
    $window [expr {$total * 1e3}] [expr {$macro_total * 1e3}] [expr {$cells * 1e3}]]
  return [list $cells $total $macro_total $length_ns]
}

if {[catch {
  lassign [measure idle [flat_setting POWER_IDLE_SAIF]] idle_cells idle_total idle_macros idle_ns
  lassign [measure load [flat_setting POWER_LOAD_SAIF]] load_cells load_total load_macros load_ns
} message]} {
  flat_error $message
}
set ratio [expr {100.0 * $idle_cells / $load_cells}]

# Write the summary
set summary [open $report_dir/summary.tsv w]
puts $summary "window\tlength_ns\tstandard_cells_mw\tmacros_mw\ttotal_mw"
puts $summary [format "idle\t%.1f\t%.4f\t%.4f\t%.4f" $idle_ns [expr {$idle_cells * 1e3}] [expr {$idle_macros * 1e3}] [expr {$idle_total * 1e3}]]
puts $summary [format "load\t%.1f\t%.4f\t%.4f\t%.4f" $load_ns [expr {$load_cells * 1e3}] [expr {$load_macros * 1e3}] [expr {$load_total * 1e3}]]
puts $summary [format "ratio_pct\t%.2f" $ratio]
close $summary

set verdict [format "idle standard-cell power %.3f mW is %.2f%% of full load %.3f mW" \
  [expr {$idle_cells * 1e3}] $ratio [expr {$load_cells * 1e3}]]
puts "idle power: run time [flat_elapsed]"
if {$ratio > $limit_pct} {
  puts "idle power: FAIL $verdict, above the $limit_pct% limit"
  exit 1
}
puts "idle power: PASS $verdict, within the $limit_pct% limit"
exit 0
