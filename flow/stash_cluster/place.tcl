# Cluster input port buffers

# Hold each input port's own buffer in place. Setup repair may otherwise
# take one out where the port drives a single gate, and sign-off wants a
# buffer between every input port and its logic (dist_data[195] was left
# bare in run cluster-20).
set block [ord::get_db_block]
set held 0
foreach port [all_inputs -no_clocks] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    set_dont_touch [lindex $loads 0]
    incr held
  }
}
puts "place: $held input port buffers held"

# Put the long spine nets on M6 and M7, whose wire has about half the RC of
# M4 and M5, so that the routes between the foot, the branch registers and
# the tiles fit the tiles' port budgets
if {[info exists ::env(LONG_NET_UM)] && $::env(LONG_NET_UM) > 0} {
  set long_net_dbu [expr {int($::env(LONG_NET_UM) * [$block getDbUnitsPerMicron])}]
  set long_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] < 2} {
      continue
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span >= $long_net_dbu} {
      lappend long_nets [$net getName]
    }
  }
  set matched [get_nets -quiet $long_nets]
  if {[llength $matched] != [llength $long_nets]} {
    error "place: [llength $matched] of [llength $long_nets] long nets found by name"
  }
  pnr_net_layers M6-M7 $matched
  puts "place: [llength $long_nets] nets of $::env(LONG_NET_UM) um or more on M6 and M7"
}
