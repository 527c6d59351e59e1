# Tile budget room

proc room_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    room_error "environment variable $name is not set"
  }
  return $::env($name)
}

proc room_error {message} {
  puts "budget room: ERROR $message"
  exit 2
}

proc room_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    room_error "cannot read $path (missing or empty)"
  }
  return $path
}

set corner [room_setting ROOM_CORNER]
if {![dict exists {SS max FF min} $corner]} {
  room_error "corner $corner is neither SS nor FF"
}
set side [dict get {SS max FF min} $corner]
set tile_run [room_setting ROOM_TILE_RUN]
set report [room_setting ROOM_OUT]/room_$corner.tsv
file mkdir [file dirname $report]

# Same pin groups as the tile-boundary check, and the core read valid
# alone, whose top paths carry the least hold padding
set groups {
  ingress {ing_*}
  egress {egr_*}
  {credit lanes} {cmp_*}
  {core port} {core_*}
  {core read valid} {core_rd_valid}
  {power manager} {pm_*}
  {reset and status} {rst rst_done link_up stat_rel_ignored}
}

# Load the tile's sign-off netlist and parasitics
set lib_dir [room_setting FLOW_HOME]/platforms/asap7/lib/NLDM
if {[catch {
  suppress_msg 1212
  foreach flavor {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty [room_file $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$date.lib.gz]
    }
    read_liberty [room_file $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib]
  }
  read_liberty [room_file $lib_dir/fakeram7_64x256.lib]
  read_liberty [room_file $lib_dir/fakeram7_256x34.lib]
  read_verilog [room_file $tile_run/layout/final.v]
  if {![link_design stash_tile]} {
    room_error "cannot link stash_tile"
  }
  read_spef [room_file $tile_run/parasitics/$corner.spef]
} message]} {
  room_error "cannot load the tile: $message"
}
puts "budget room: loaded the tile of $tile_run at $corner"

# Constrain the function mode with the tile's own budgets
set ::clock_tree_built 1
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_MODE) func
if {[catch {source [room_file constraints/stash_tile/func.sdc]} message]} {
  room_error "constraints/stash_tile/func.sdc: $message"
}
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

# Report the worst slack through each group's inputs and outputs. Setup
# slack at SS is how far the group's maximum budget can grow, and hold slack
# at FF how far its minimum can fall below the budget in the SDC.
set stream [open $report w]
puts $stream "corner\tgroup\tdirection\tcheck\tslack_ps\tpins\tstart\tend"
set judged 0
foreach {group patterns} $groups {
  set inputs {}
  set outputs {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  foreach direction {input output} ports [list $inputs $outputs] {
    if {![llength $ports]} {
      continue
    }
    set flag [dict get {input -from output -to} $direction]
    set paths [find_timing_paths $flag $ports -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
      room_error "no $side path through the $group ${direction}s"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set check [dict get {max setup min hold} $side]
    puts $stream [join [list $corner $group $direction $check [format %.1f $slack] [llength $ports] $start $end] \t]
    puts [format "budget room: %s %s %ss, worst %s slack %.1f ps over %d pins, %s to %s" \
      $corner $group $direction $check $slack [llength $ports] $start $end]
    incr judged
  }
}
close $stream
if {$judged == 0} {
  room_error "no group was judged"
}
puts "budget room: $judged groups and directions written to $report"
