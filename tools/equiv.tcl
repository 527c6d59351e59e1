# Equivalence of a netlist and its RTL

package require json

set settings [dict create \
  top "" stage "" netlist "" work "" rtl {} \
  clocks {} constants {} remove_ports {} blackboxes {} extra_libs {} hints {} \
  control_rule on threads 4 budget 1200 synth gatesyn equiv eqcheck]
foreach {key value} $argv {
  set name [string trimleft $key -]
  if {![dict exists $settings $name]} {
    puts stderr "equivalence: unknown option $key"
    exit 5
  }
  dict set settings $name $value
}
dict with settings {}

proc fail {message} {
  puts stderr "equivalence: $message"
  exit 5
}

proc say {message} {
  puts "equivalence: $message"
  flush stdout
}

foreach name {top stage netlist work rtl clocks} {
  if {[llength [set $name]] == 0} {
    fail "no -$name given"
  }
}
foreach file [concat $netlist $rtl] {
  if {![file isfile $file]} {
    fail "missing input $file"
  }
}

# Resolve the working folder, since the checker refuses a path through a
# symbolic link, and keep the inputs one folder below it
set work [exec realpath -m $work]
set inputs [file join $work inputs]
file delete -force $inputs
file mkdir $inputs
foreach old {report.json eqcheck.log difference.vcd time.txt} {
  file delete -force [file join $work $old]
}
say "$top, stage $stage, netlist $netlist"
say "working folder $work"

# Collect the libraries of the flow's slow corner
source flow/lib/views.tcl
set libraries {}
foreach lib [concat $slow_libs $sram_libs $extra_libs] {
  if {![file isfile $lib]} {
    fail "missing library $lib"
  }
  lappend libraries [exec realpath $lib]
}

# Write the reference from the RTL
set reference [file join $inputs reference.v]
set findings [file join $work reference_findings.txt]
set command [list $synth ref --top $top -o $reference --findings $findings --threads $threads]
foreach lib $libraries {
  lappend command --lib $lib
}
foreach module $blackboxes {
  lappend command --blackbox $module
}
foreach port $remove_ports {
  lappend command --remove-port $port
}
lappend command {*}$rtl
say "reference: [llength $rtl] RTL files, boxes [expr {[llength $blackboxes] ? $blackboxes : "none"}], ports removed [expr {[llength $remove_ports] ? $remove_ports : "none"}]"
if {[catch {exec {*}$command > [file join $work reference.log] 2>@1} message]} {
  puts [exec tail -20 [file join $work reference.log]]
  fail "reference not written: $message"
}
if {![file isfile $reference] || ![file isfile $reference.boxes]} {
  fail "reference not written, see [file join $work reference.log]"
}
set counts [dict create]
set channel [open $findings]
while {[gets $channel line] >= 0} {
  dict incr counts [lindex [split $line] 0]
}
close $channel
say "reference: findings [join [lmap {kind count} $counts {list $kind $count}] {, }]"

# Copy the netlist without the removed output ports
set channel [open $netlist]
set text [read $channel]
close $channel
set header_end [string first ");" $text]
if {$header_end < 0} {
  fail "no module header in $netlist"
}
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
foreach port $remove_ports {
  set found [regsub -- "(,\\s*)${port}(\\s*\\))" $header {\2} header]
  incr found [regsub -- "\\m$port\\s*,\\s*" $header {} header]
  set declared [regsub -line -- "^(\\s*)output(\\s*\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $body "\\1wire\\2 $port;" body]
  if {$found != 1 || $declared != 1} {
    fail "output $port not found once in $netlist"
  }
}

# Tie open scan inputs low in the copy. Until the chains are stitched the
# checker refuses them as open inputs, and with scan_en held at 0 they are
# never read.
set scan_start "^\\s*([join [lmap {plain scan} $scan_twins {set scan}] |])_\\S+\\s"
set tap_start "^\\s*$tap_master\\s"
set copy {}
set tied 0
set scan_flops 0
set taps 0
set instance {}
foreach line [split "$header$body" "\n"] {
  if {[regexp $tap_start $line]} {
    incr taps
  }
  if {$instance eq "" && [regexp $scan_start $line]} {
    set instance $line
  } elseif {$instance ne ""} {
    append instance "\n$line"
  } else {
    lappend copy $line
    continue
  }
  if {[string match {*);} [string trimright $instance]]} {
    incr scan_flops
    if {![regexp {\.SI\s*\(} $instance]} {
      regexp {^(\s*\S+\s+\S+\s*)\((.*)$} $instance -> start pins
      set instance "${start}(.SI(1'b0),\n    $pins"
      incr tied
    }
    lappend copy $instance
    set instance {}
  }
}
if {$instance ne ""} {
  fail "unfinished instance in $netlist"
}
if {$tied > 0 && !([dict exists $constants scan_en] && [dict get $constants scan_en] == 0)} {
  fail "$tied scan inputs are open while scan_en is not held at 0"
}
set channel [open [file join $inputs netlist.v] w]
puts -nonewline $channel [join $copy "\n"]
close $channel
say "netlist copy: $scan_flops scan flops, $tied open scan inputs tied low, $taps tap cells"

# Copy the hints of synthesis, which guide the search and are not believed
if {$hints ne ""} {
  if {![file isfile [file join $hints hints.lec]]} {
    fail "no hints.lec in $hints"
  }
  file copy $hints [file join $inputs hints]
  say "hints: $hints"
}

# Write the job
proc quoted {items} {
  return "\[[join [lmap item $items {format '%s' $item}] {, }]\]"
}
set job [file join $work job.yaml]
set channel [open $job w]
puts $channel "input_paths:"
puts $channel {  - ['inputs/reference.v', 'inputs/reference.v.boxes']}
puts $channel {  - ['inputs/netlist.v', 'inputs/reference.v.boxes']}
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: [quoted $libraries]"
puts $channel "mode: replace"
puts $channel "golden_x: free"
puts $channel "coarse_cells: true"
puts $channel "clock: [quoted $clocks]"
puts $channel "control_rule: $control_rule"
if {[llength $constants] > 0} {
  puts $channel "constants: {[join [lmap {name value} $constants {format "%s: %s" $name $value}] {, }]}"
}
if {$hints ne ""} {
  puts $channel {hints: ['inputs/hints']}
}
puts $channel "report_json: report.json"
puts $channel "log_file: eqcheck.log"
puts $channel "trace_vcd: difference.vcd"
puts $channel "threads: $threads"
puts $channel "budget_wall_s: $budget"
close $channel
say "job $job: clocks $clocks, constants [expr {[llength $constants] ? $constants : "none"}], control rule $control_rule"

# Run the proof in the working folder
say "proof: $threads threads, at most $budget s"
cd $work
set status [catch {exec /usr/bin/time -f "%e s, %M kB peak" -o time.txt $equiv --config job.yaml >@stdout 2>@stderr} message options]
set code 0
if {$status != 0} {
  set error_code [dict get $options -errorcode]
  if {[lindex $error_code 0] eq "CHILDSTATUS"} {
    set code [lindex $error_code 2]
  } else {
    fail "the checker did not run: $message"
  }
}
if {[file isfile time.txt]} {
  say "proof: [string trim [lindex [split [exec cat time.txt] "\n"] end]]"
}

# Report the verdict from the checker's own report
if {![file isfile report.json]} {
  fail "no report from the checker (exit $code)"
}
set channel [open report.json]
set report [json::json2dict [read $channel]]
close $channel
say "verdict [dict get $report verdict] (exit $code)"
if {$code == 0} {
  if {[dict get $report verdict] ne "EQUIVALENT"} {
    fail "exit 0 without a proof in the report"
  }
  say "claim: [dict get $report claim]"
  set dropped [lindex [dict get $report counted instances_dropped] 1]
  if {$dropped != $taps} {
    say "note: the checker dropped $dropped instances of the netlist, of which $taps are tap cells"
  }
} else {
  say "why: [dict get $report why]"
  if {[file isfile difference.vcd]} {
    say "waves of the difference in $work/difference.vcd"
  }
}
say "report $work/report.json, log $work/eqcheck.log"
exit $code
