# Floorplan and scan check

# Read the run's settings
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "floorplan check: ERROR environment variable $name is not set"
    exit 2
  }
  return $default
}

set level [setting FLOORPLAN_LEVEL]
set def_file [setting FLOORPLAN_DEF]
set lef_files [setting FLOORPLAN_LEFS]
set setup_file [setting FLOORPLAN_SETUP]
set chains_expected [setting SCAN_CHAINS_EXPECTED 0]
set tiles [setting TILES 8]
if {$level ni {tile cluster}} {
  puts "floorplan check: ERROR FLOORPLAN_LEVEL is '$level', not tile or cluster"
  exit 2
}
set design_name [dict get {tile stash_tile cluster stash_cluster} $level]

# Targets of the specification and the plan
set utilization_target 62.0
set top_signal_layer [dict get {tile M6 cluster M7} $level]
set chain_count [dict get {tile 4 cluster 36} $level]
set bank_master fakeram7_64x256
set slot_master fakeram7_256x34
set tile_master stash_tile
set pll_master cluster_pll
set pll_keepout 6.0
set pll_blocked_layers {M1 M2 M3 M4 M5 M6}
set channel_limit 10.0
set edge_strip 10.0

# The outline is fixed at RTL freeze, and the clock tree and hold repair add
# cells after placement (a buffer on each of the 4,200 macro inputs would
# add about 0.6 points). Two points either way leaves room for that and
# still catches an outline about 3% too large or too small in area.
set utilization_tolerance 2.0

# A logic column, or the strip of logic in front of the slot map, must be
# clearly wider than the gap of two macros set back to back (a halo of
# about a micrometre).
set logic_column_min 5.0

# The PLL is snapped to its placement grid, well under a micrometre.
set pll_centre_tolerance 1.0

# The router needs an open band in front of the PLL pins: at most this much
# beyond the pins' own depth.
set pll_pin_band 1.0

# Layers that the Routing layers table of the specification gives to
# supply wiring at each level. At the top, M1, M2 and M5 belong to the
# spine, so supply wiring on them must stay off the tiles.
set supply_layers [dict get {
  tile {M1 anywhere M2 anywhere M5 anywhere M6 anywhere}
  cluster {M1 spine M2 spine M5 spine M8 anywhere M9 anywhere}
} $level]

# A via stack leaves landing pads on the layers that it passes (0.09 by
# 0.034 um on M3, 0.054 by 0.51 um on M6), which are not straps.
set supply_pad_limit 1.0

# Listed misses: only the supply layers item at the top may stand in the
# pending list, because its row gives the top's figures
set pending_file [setting FLOORPLAN_PENDING [file normalize [file join [file dirname [info script]] .. signoff pending]]]
set supply_pending_key [dict get {tile "" cluster supply_layers} $level]

set synchronizer_pattern {(^|[./])[^./]*sync[^./]*[./]stage1(\$.*|_reg.*)?$}
if {[info exists ::env(SYNC_FIRST_STAGE)]} {
  set synchronizer_pattern $::env(SYNC_FIRST_STAGE)
}

# Read the keys of the pending list
set pending_keys {}
if {[file readable $pending_file]} {
  set handle [open $pending_file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*([^#\s]\S*)} $line -> key]} {
      lappend pending_keys $key
    }
  }
  close $handle
} else {
  puts "floorplan check:   no pending list at $pending_file, so no miss is listed"
}

# Record the outcome of each item. A failing item whose key has a row in
# the pending list is reported but does not fail the check.
set failures 0
set listed 0
set items 0
proc verdict {ok item detail {pending_key ""}} {
  incr ::items
  if {$ok} {
    puts "floorplan check: PASS $item: $detail"
  } elseif {$pending_key ne "" && $pending_key in $::pending_keys} {
    incr ::listed
    puts "floorplan check: FAIL $item: $detail; listed in signoff/pending as $pending_key"
  } else {
    incr ::failures
    puts "floorplan check: FAIL $item: $detail"
  }
}

proc note {text} {
  puts "floorplan check:   $text"
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc overlap {low1 high1 low2 high2} {
  return [expr {min($high1, $high2) - max($low1, $low2)}]
}

# Area of a rectangle that a set of rectangles leaves uncovered, by cutting
# it along every edge of the set
proc uncovered_area {target rects} {
  lassign $target tx0 ty0 tx1 ty1
  set xs [list $tx0 $tx1]
  set ys [list $ty0 $ty1]
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    foreach x [list $x0 $x1] {
      if {$x > $tx0 && $x < $tx1} { lappend xs $x }
    }
    foreach y [list $y0 $y1] {
      if {$y > $ty0 && $y < $ty1} { lappend ys $y }
    }
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set open 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    set xc [expr {($xa + $xb) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      set yc [expr {($ya + $yb) / 2.0}]
      set covered 0
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$xc > $x0 && $xc < $x1 && $yc > $y0 && $yc < $y1} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        set open [expr {$open + ($xb - $xa) * ($yb - $ya)}]
      }
    }
  }
  return $open
}

# Die edge that a pin touches: west, east, south, north, inside or corner
proc die_edge {box} {
  lassign $box x0 y0 x1 y1
  lassign $::die_box dx0 dy0 dx1 dy1
  set edges {}
  if {abs($x0 - $dx0) < 0.01} { lappend edges west }
  if {abs($x1 - $dx1) < 0.01} { lappend edges east }
  if {abs($y0 - $dy0) < 0.01} { lappend edges south }
  if {abs($y1 - $dy1) < 0.01} { lappend edges north }
  if {[llength $edges] == 0} {
    return inside
  }
  if {[llength $edges] > 1} {
    return corner
  }
  return [lindex $edges 0]
}

# Edge of a placed macro that holds its signal pins
proc pin_edge {inst} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set sides {west east south north}
  foreach side $sides {
    set all($side) 1
  }
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
    if {$px0 - $x0 > 1.0} { set all(west) 0 }
    if {$x1 - $px1 > 1.0} { set all(east) 0 }
    if {$py0 - $y0 > 1.0} { set all(south) 0 }
    if {$y1 - $py1 > 1.0} { set all(north) 0 }
  }
  if {$count == 0} {
    return none
  }
  set found {}
  foreach side $sides {
    if {$all($side)} { lappend found $side }
  }
  if {[llength $found] != 1} {
    return mixed
  }
  return [lindex $found 0]
}

# Check every signal port against the side that a rule gives it
proc check_pin_sides {rule} {
  set wrong {}
  set unplaced {}
  set unknown {}
  array set per_side {}
  set count 0
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [plain_name [$bterm getName]]
    incr count
    set wanted [$rule $name]
    if {$wanted eq ""} {
      lappend unknown $name
      continue
    }
    if {[llength [$bterm getBPins]] == 0} {
      lappend unplaced $name
      continue
    }
    set sides {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend sides [die_edge [box_um $box]]
      }
    }
    set sides [lsort -unique $sides]
    if {$sides ne [list $wanted]} {
      lappend wrong "$name on [join $sides ,] (wants $wanted)"
      continue
    }
    incr per_side($wanted)
  }
  set summary {}
  foreach side [lsort [array names per_side]] {
    lappend summary "$per_side($side) $side"
  }
  note "ports: $count signal ports, [join $summary {, }] as required"
  verdict [expr {$count > 0}] "ports found" "$count signal ports in the DEF"
  verdict [expr {[llength $unknown] == 0}] "ports classified" \
    [expr {[llength $unknown] ? "no side is defined for [llength $unknown]: [lrange $unknown 0 9]" : "every port has a required side"}]
  verdict [expr {[llength $unplaced] == 0}] "ports placed" \
    [expr {[llength $unplaced] ? "[llength $unplaced] have no pin shape: [lrange $unplaced 0 9]" : "every port has a pin shape"}]
  verdict [expr {[llength $wrong] == 0}] "pin sides" \
    [expr {[llength $wrong] ? "[llength $wrong] on the wrong edge: [join [lrange $wrong 0 9] {; }]" : "every port on its required edge"}]
}

proc tile_pin_side {name} {
  if {[string match core_* $name]} {
    return east
  }
  foreach pattern {ing_* egr_* cmp_* pm_* rst* link_up stat_* clk scan_*} {
    if {[string match $pattern $name]} {
      return west
    }
  }
  return ""
}

proc cluster_pin_side {name} {
  if {[regexp {^core([0-9]+)_} $name -> index] || [regexp {^fwd_clk_core\[([0-9]+)\]$} $name -> index]} {
    return [expr {$index % 2 == 0 ? "west" : "east"}]
  }
  foreach pattern {dist_* egr_* apb_* ref_clk rst_n test_clk scan_* fwd_clk_south} {
    if {[string match $pattern $name]} {
      return south
    }
  }
  return ""
}

# Read the flow's routing layers from its settings file, in an interpreter
# of its own so that nothing it sets leaks into this check. The flow's
# common procedures are read first, as every stage does, because the
# settings use the folders that they set.
proc check_routing_layers {setup_file top_layer design_name} {
  if {![file readable $setup_file]} {
    verdict 0 "routing layers" "cannot read $setup_file"
    return
  }
  set common [file join [file dirname $setup_file] .. lib common.tcl]
  set reader [interp create]
  set defaults [dict create BUILD_DIR [file join build $design_name] BLOCK_DIR [file dirname $setup_file]]
  dict for {name value} $defaults {
    if {![info exists ::env($name)]} {
      set ::env($name) $value
    } else {
      dict unset defaults $name
    }
  }
  set failed [catch {
    if {[file readable $common]} {
      $reader eval [list source $common]
    }
    $reader eval [list source $setup_file]
  } message]
  dict for {name value} $defaults {
    unset ::env($name)
  }
  if {$failed} {
    interp delete $reader
    verdict 0 "routing layers" "sourcing $setup_file failed: $message"
    return
  }
  set limit [regsub {^M} $top_layer {}]
  foreach kind {signal clock} {
    if {[catch {$reader eval [list set ${kind}_layers]} range]} {
      verdict 0 "routing layers $kind" "$setup_file sets no ${kind}_layers"
      continue
    }
    if {![regexp {^M([0-9]+)(-M([0-9]+))?$} $range -> low - high]} {
      verdict 0 "routing layers $kind" "cannot parse '$range' in $setup_file"
      continue
    }
    if {$high eq ""} {
      set high $low
    }
    set detail "${kind}_layers $range in [file tail $setup_file], top layer $top_layer"
    if {$kind eq "signal"} {
      verdict [expr {$low >= 1 && $high == $limit}] "routing layers $kind" $detail
    } else {
      verdict [expr {$low >= 1 && $high <= $limit}] "routing layers $kind" $detail
    }
  }
  interp delete $reader

  # Look through the flow's scripts: the setting must be applied, and no
  # routing-layer option may name a layer above the top one
  set scripts [lsort [concat [glob -nocomplain -directory [file dirname $setup_file] *.tcl] \
    [glob -nocomplain -directory [file join [file dirname $setup_file] .. lib] *.tcl]]]
  set applied {}
  set above {}
  foreach script $scripts {
    set handle [open $script]
    set number 0
    while {[gets $handle line] >= 0} {
      incr number
      if {[regexp {^\s*#} $line] || ![regexp {routing_layer} $line]} {
        continue
      }
      if {[regexp {set_routing_layers.*\$signal_layers} $line]} {
        lappend applied "[file tail $script]:$number"
      }
      foreach {- layer} [regexp -all -inline {\mM([0-9]+)\M} $line] {
        if {$layer > $limit} {
          lappend above "[file tail $script]:$number names M$layer"
        }
      }
    }
    close $handle
  }
  verdict [expr {[llength $applied] > 0 && [llength $above] == 0}] "routing layers applied" \
    [expr {[llength $above] ? [join $above {; }] : [llength $applied] ? "set_routing_layers takes signal_layers at [join $applied {, }] of [llength $scripts] flow scripts" : "no flow script passes signal_layers to set_routing_layers"}]
}

# Follow a scan chain from a net to its next element: a scan flop's SI pin,
# a hardened block's scan_in pin or a scan_out port, through buffers and
# inverters only
proc next_elements {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[([0-9]+)\]$} [plain_name [$bterm getName]] -> bit]} {
        lappend found [list port $bit $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [$master findMTerm SE] ne "NULL"} {
        lappend found [list flop $inst]
      } elseif {[$master isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> bit]} {
        lappend found [list block $inst $bit]
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

proc check_scan_chains {expected expected_flag pattern need_synchronizers block_chains} {
  set ports {}
  foreach bterm [$::block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [plain_name [$bterm getName]] -> bit]} {
      dict set ports $bit $bterm
    }
  }
  set scan_flops 0
  set synchronizers 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
      incr scan_flops
      if {[regexp $pattern [plain_name [$inst getName]]]} {
        incr synchronizers
      }
    }
  }
  note "scan: [dict size $ports] scan_in ports, $scan_flops scan flops, $synchronizers synchronizer first stages among them"
  verdict [expr {[dict size $ports] == $expected}] "scan ports" "[dict size $ports] scan_in bits, $expected wanted"

  # Decide whether the chains are stitched
  set stitched 0
  dict for {bit bterm} $ports {
    if {[llength [next_elements [$bterm getNet]]] > 0} {
      set stitched 1
      break
    }
  }
  if {!$stitched} {
    puts "scan chains: not stitched yet"
    if {$expected_flag} {
      verdict 0 "scan chains" "no scan_in port reaches a scan flop, and SCAN_CHAINS_EXPECTED is set"
    } else {
      note "scan chains: not judged until SCAN_CHAINS_EXPECTED is set"
    }
    return
  }

  # Trace each chain to its scan_out port
  set complete 0
  set broken {}
  set ends_on_synchronizer {}
  set lengths {}
  set on_chain {}
  dict for {bit bterm} [lsort -stride 2 -integer -index 0 $ports] {
    set net [$bterm getNet]
    set length 0
    set last_kind port
    set last_name "scan_in\[$bit\]"
    while 1 {
      set elements [next_elements $net]
      if {[llength $elements] != 1} {
        lappend broken "chain $bit after $last_name reaches [llength $elements] scan elements"
        break
      }
      set element [lindex $elements 0]
      set kind [lindex $element 0]
      if {$kind eq "port"} {
        if {[lindex $element 1] != $bit} {
          lappend broken "chain $bit ends at scan_out\[[lindex $element 1]\]"
          break
        }
        if {$last_kind eq "flop" && [regexp $pattern $last_name]} {
          lappend ends_on_synchronizer "chain $bit ends on $last_name"
        }
        incr complete
        lappend lengths $length
        break
      }
      set inst [lindex $element 1]
      set key [list $inst [lindex $element 2]]
      if {[dict exists $on_chain $key]} {
        lappend broken "chain $bit meets [plain_name [$inst getName]] a second time"
        break
      }
      dict set on_chain $key $kind
      if {$kind eq "flop"} {
        incr length
        set last_kind flop
        set last_name [plain_name [$inst getName]]
        set net NULL
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
          }
        }
      } else {
        set block_bit [lindex $element 2]
        set last_kind block
        set last_name "[plain_name [$inst getName]]/scan_out\[$block_bit\]"
        set out [$inst findITerm "scan_out\[$block_bit\]"]
        set net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
      }
      if {$net eq "NULL"} {
        lappend broken "chain $bit stops at $last_name, whose output is open"
        break
      }
    }
  }
  set flops_on_chains 0
  set blocks_on_chains 0
  dict for {key kind} $on_chain {
    if {$kind eq "flop"} {
      incr flops_on_chains
    } else {
      incr blocks_on_chains
    }
  }
  if {[llength $lengths] > 0} {
    note "scan: chain lengths from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops at this level"
  }
  verdict [expr {$complete == $expected && [llength $broken] == 0}] "scan chains" \
    "$complete complete chains, $expected wanted[expr {[llength $broken] ? "; [join [lrange $broken 0 9] {; }]" : ""}]"
  verdict [expr {$flops_on_chains == $scan_flops}] "scan flops on chains" "$flops_on_chains of $scan_flops"
  if {$block_chains > 0} {
    verdict [expr {$blocks_on_chains == $block_chains}] "tile chains on chains" \
      "$blocks_on_chains tile scan_in pins on chains, $block_chains wanted"
  }
  verdict [expr {[llength $ends_on_synchronizer] == 0}] "scan chain ends" \
    [expr {[llength $ends_on_synchronizer] ? [join $ends_on_synchronizer {; }] : "no chain ends on a synchronizer's first stage"}]
  if {$need_synchronizers} {
    verdict [expr {$synchronizers > 0}] "synchronizers recognized" \
      "$synchronizers flops match the first-stage pattern; the design has synchronizers, so none means the pattern misses them"
  }
}

# Sort the supply nets' special wiring by layer. Vias and landing pads
# pass. A strap on a layer that the plan does not give to supply fails, as
# does one on a spine layer that runs over a tile. Places name the tiles at
# the top, and anything else there is the spine.
proc check_supply_layers {allowed pad_limit places pending_key} {
  array set straps {}
  array set length {}
  array set pads {}
  array set nets {}
  array set bad_count {}
  array set bad_length {}
  array set bad_places {}
  array set bad_boxes {}
  set supply_nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set net_name [$net getName]
    lappend supply_nets $net_name
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        lassign [box_um $box] x0 y0 x1 y1
        set long [expr {max($x1 - $x0, $y1 - $y0)}]
        if {$long < $pad_limit} {
          incr pads($layer)
          continue
        }
        incr straps($layer)
        incr nets($layer,$net_name)
        set length($layer) [expr {[info exists length($layer)] ? $length($layer) + $long : $long}]

        # Judge the strap against the table
        set place ""
        foreach {name place_box} $places {
          lassign $place_box px0 py0 px1 py1
          if {[overlap $x0 $x1 $px0 $px1] > 0.001 && [overlap $y0 $y1 $py0 $py1] > 0.001} {
            set place $name
            break
          }
        }
        if {[dict exists $allowed $layer]} {
          if {[dict get $allowed $layer] eq "anywhere" || $place eq ""} {
            continue
          }
        }
        if {$place eq ""} {
          set place spine
        }
        incr bad_count($layer)
        set bad_length($layer) [expr {[info exists bad_length($layer)] ? $bad_length($layer) + $long : $long}]
        incr bad_places($layer,$place)
        lappend bad_boxes($layer) [list $x0 $y0 $x1 $y1]
      }
    }
  }

  # Summary of every layer that holds supply wiring
  set layers [lsort -unique [concat [array names straps] [array names pads]]]
  foreach layer $layers {
    set by_net {}
    foreach net_name $supply_nets {
      if {[info exists nets($layer,$net_name)]} {
        lappend by_net "$net_name $nets($layer,$net_name)"
      }
    }
    set use "not given to supply"
    if {[dict exists $allowed $layer]} {
      set use [expr {[dict get $allowed $layer] eq "spine" ? "given to supply in the spine" : "given to supply"}]
    }
    note [format "supply %s: %d wires, %.1f um (%s), %d pads, %s" $layer \
      [expr {[info exists straps($layer)] ? $straps($layer) : 0}] \
      [expr {[info exists length($layer)] ? $length($layer) : 0.0}] \
      [expr {[llength $by_net] ? [join $by_net {, }] : "none"}] \
      [expr {[info exists pads($layer)] ? $pads($layer) : 0}] $use]
  }

  # Share that the offending straps take of their layer over the tiles, by
  # area and by the routing tracks that they block
  set problems {}
  foreach layer [lsort [array names bad_count]] {
    set where {}
    foreach {name place_box} [concat $places {spine {}}] {
      if {[info exists bad_places($layer,$name)]} {
        lappend where "$name $bad_places($layer,$name)"
      }
    }
    lappend problems [format "%s %d %s, %.1f um (%s)" $layer $bad_count($layer) \
      [expr {$bad_count($layer) == 1 ? "strap" : "straps"}] $bad_length($layer) [join $where {, }]]
    if {$::level eq "cluster"} {
      supply_layer_share $layer $bad_boxes($layer) $places
    }
  }
  # The listed miss covers the M7 straps over the tiles only
  if {[array names bad_count] ne {M7} || [info exists bad_places(M7,spine)]} {
    set pending_key ""
  }
  verdict [expr {[llength $problems] == 0 && [llength $layers] > 0}] "supply layers" \
    [expr {[llength $problems] ? "on layers not given to supply here: [join $problems {; }]" : [llength $layers] ? "supply straps on [join [lsort [array names straps]] ,] only, as planned" : "no supply wiring in the DEF"}] \
    $pending_key
}

proc supply_layer_share {layer boxes places} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
  set reach [expr {[um [$tech_layer getSpacing]] + [um [$tech_layer getWidth]] / 2.0}]
  set grid [$::block findTrackGrid $tech_layer]
  set tracks {}
  if {$grid ne "NULL"} {
    foreach position [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}] {
      lappend tracks [um $position]
    }
  }
  set place_area 0.0
  set strap_area 0.0
  set track_count 0
  set blocked 0
  foreach {name place_box} $places {
    lassign $place_box px0 py0 px1 py1
    set place_area [expr {$place_area + ($px1 - $px0) * ($py1 - $py0)}]
    set across {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set dx [overlap $x0 $x1 $px0 $px1]
      set dy [overlap $y0 $y1 $py0 $py1]
      if {$dx > 0.001 && $dy > 0.001} {
        set strap_area [expr {$strap_area + $dx * $dy}]
        lappend across [expr {$vertical ? [list $x0 $x1] : [list $y0 $y1]}]
      }
    }
    set low [expr {$vertical ? $px0 : $py0}]
    set high [expr {$vertical ? $px1 : $py1}]
    foreach track $tracks {
      if {$track < $low || $track > $high} {
        continue
      }
      incr track_count
      foreach span $across {
        if {$track > [lindex $span 0] - $reach && $track < [lindex $span 1] + $reach} {
          incr blocked
          break
        }
      }
    }
  }
  if {$place_area > 0} {
    note [format "supply %s over the tiles: straps cover %.1f%% of the area and block %d of %d tracks (%.1f%%)" \
      $layer [expr {100.0 * $strap_area / $place_area}] $blocked $track_count \
      [expr {$track_count ? 100.0 * $blocked / $track_count : 0.0}]]
  }
}

# Read the layout
puts "floorplan check: $level $design_name from $def_file"
foreach lef $lef_files {
  if {![file readable $lef]} {
    puts "floorplan check: ERROR cannot read LEF $lef"
    exit 2
  }
  read_lef $lef
}
if {![file readable $def_file]} {
  puts "floorplan check: ERROR cannot read DEF $def_file"
  exit 2
}
read_def $def_file
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
if {$block eq "NULL" || [$block getName] ne $design_name} {
  puts "floorplan check: ERROR the DEF holds no design $design_name"
  exit 2
}
set die_box [box_um [$block getDieArea]]
set core_box [box_um [$block getCoreArea]]
lassign $die_box die_x0 die_y0 die_x1 die_y1
lassign $core_box core_x0 core_y0 core_x1 core_y1
note [format "die %.3f x %.3f um, core %.3f x %.3f um" \
  [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

# Sort the instances
set macros {}
set cell_area 0.0
set macro_area 0.0
set cell_centres {}
set fillers 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller]} {
    incr fillers
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set box [box_um [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  lappend cell_centres [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}
note [format "%d standard cells (%.1f um2), %d macros (%.1f um2), %d fill cells left out" \
  [llength $cell_centres] $cell_area [llength $macros] $macro_area $fillers]
verdict [expr {[llength $cell_centres] > 0}] "standard cells found" "[llength $cell_centres] in the DEF"

# Judge placed layouts only
if {$unplaced > 0} {
  puts "floorplan check: ERROR $unplaced instances have no location, so this is not a placed layout"
  exit 2
}

proc cells_inside {x0 y0 x1 y1} {
  set count 0
  foreach centre $::cell_centres {
    lassign $centre x y
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      incr count
    }
  }
  return $count
}

if {$level eq "tile"} {

  # Utilization of cells and macros over the core
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set low [expr {$utilization_target - $utilization_tolerance}]
  set high [expr {$utilization_target + $utilization_tolerance}]
  verdict [expr {$core_area > 0 && $utilization >= $low && $utilization <= $high}] "utilization" \
    [format "%.2f%% of the %.1f um2 core (cells %.1f, macros %.1f um2), target %.0f%%, accepted %.1f to %.1f%%" \
      $utilization $core_area $cell_area $macro_area $utilization_target $low $high]

  # Count the SRAM macros
  set banks {}
  set slot_maps {}
  set others {}
  foreach inst $macros {
    switch -- [[$inst getMaster] getName] \
      $bank_master { lappend banks $inst } \
      $slot_master { lappend slot_maps $inst } \
      default { lappend others [plain_name [$inst getName]] }
  }
  verdict [expr {[llength $banks] == 16 && [llength $slot_maps] == 1 && [llength $others] == 0}] "macro count" \
    "[llength $banks] $bank_master (16 wanted), [llength $slot_maps] $slot_master (1 wanted), [llength $others] others [lrange $others 0 4]"

  # Face every SRAM's pin edge to logic. A bank faces the bank across its
  # logic column, which must face back. The slot map stands in an edge zone
  # and faces the strip of placed logic between it and the next macro or
  # the core edge.
  set macro_boxes {}
  foreach inst $macros {
    lappend macro_boxes [box_um [$inst getBBox]]
  }
  set bad_orient {}
  set bad_facing {}
  foreach inst [concat $banks $slot_maps] {
    set name [plain_name [$inst getName]]
    set orient [$inst getOrient]
    set side [pin_edge $inst]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$orient ni {R0 MY}} {
      lappend bad_orient "$name $orient"
    }
    if {$side ni {west east}} {
      lappend bad_facing "$name $orient has its pins on the $side edge"
      note "$name $orient pins $side"
      continue
    }
    set pin_x [expr {$side eq "east" ? $x1 : $x0}]
    set step [expr {$side eq "east" ? 1 : -1}]
    if {[[$inst getMaster] getName] eq $bank_master} {
      set partner ""
      set distance 1e9
      foreach other $banks {
        if {$other eq $inst} {
          continue
        }
        lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
        if {[overlap $y0 $y1 $oy0 $oy1] < 1.0} {
          continue
        }
        set gap [expr {$side eq "east" ? $ox0 - $x1 : $x0 - $ox1}]
        if {$gap > -0.001 && $gap < $distance} {
          set partner $other
          set distance $gap
        }
      }
      if {$partner eq ""} {
        lappend bad_facing "$name $orient faces $side with no bank across"
        note "$name $orient pins $side, no bank across"
        continue
      }
      set partner_name [plain_name [$partner getName]]
      set partner_side [pin_edge $partner]
      lassign [box_um [$partner getBBox]] ox0 oy0 ox1 oy1
      set column_x0 [expr {min($x1, $ox1)}]
      set column_x1 [expr {max($x0, $ox0)}]
      set cells [cells_inside $column_x0 [expr {max($y0, $oy0)}] $column_x1 [expr {min($y1, $oy1)}]]
      note [format "%s %s pins %s, faces %s across %.2f um holding %d cells" $name $orient $side $partner_name $distance $cells]
      if {$partner_side ne [expr {$side eq "east" ? "west" : "east"}]} {
        lappend bad_facing "$name faces the back of $partner_name"
      } elseif {$distance < $logic_column_min} {
        lappend bad_facing [format "%s faces %s across %.2f um, narrower than a logic column" $name $partner_name $distance]
      } elseif {$cells == 0} {
        lappend bad_facing "$name faces $partner_name across a column with no cells"
      }
    } else {
      set reach [expr {$side eq "east" ? $core_x1 - $pin_x : $pin_x - $core_x0}]
      set facing "the core edge"
      foreach other $macros box $macro_boxes {
        lassign $box ox0 oy0 ox1 oy1
        if {$other eq $inst || [overlap $y0 $y1 $oy0 $oy1] < 0.001} {
          continue
        }
        set gap [expr {$side eq "east" ? $ox0 - $pin_x : $pin_x - $ox1}]
        if {$gap > -0.001 && $gap < $reach} {
          set reach $gap
          set facing [plain_name [$other getName]]
        }
      }
      set strip_x0 [expr {min($pin_x, $pin_x + $step * $reach)}]
      set strip_x1 [expr {max($pin_x, $pin_x + $step * $reach)}]
      set cells [cells_inside $strip_x0 $y0 $strip_x1 $y1]
      note [format "%s %s pins %s, %.2f um of logic up to %s holding %d cells" $name $orient $side $reach $facing $cells]
      if {$reach < $logic_column_min} {
        lappend bad_facing [format "%s faces %s at %.2f um" $name $facing $reach]
      } elseif {$cells == 0} {
        lappend bad_facing "$name faces no placed logic"
      }
    }
  }
  verdict [expr {[llength $bad_orient] == 0}] "macro orientation" \
    [expr {[llength $bad_orient] ? "not R0 or MY: [join $bad_orient {, }]" : "every SRAM in R0 or MY"}]
  verdict [expr {[llength $bad_facing] == 0 && [llength $banks] > 0}] "macro pins face logic columns" \
    [expr {[llength $bad_facing] ? [join $bad_facing {; }] : "every SRAM's pin edge faces a logic column"}]

  # Sides of the ports
  check_pin_sides tile_pin_side

} else {

  # Tiles in rows of mirrored pairs
  # Number the tiles by the u_tileN at the end of their names, which may
  # sit inside a generate block
  set tile_insts {}
  set unnamed {}
  set pll ""
  foreach inst $macros {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq $tile_master} {
      lappend tile_insts $inst
      if {[regexp {(^|[./])u_tile([0-9]+)$} [plain_name [$inst getName]] -> - index]} {
        set tile_inst($index) $inst
      } else {
        lappend unnamed [plain_name [$inst getName]]
      }
    } elseif {$master_name eq $pll_master} {
      set pll $inst
    }
  }
  verdict [expr {[llength $tile_insts] == $tiles && [llength $unnamed] == 0}] "tile count" \
    "[llength $tile_insts] instances of $tile_master, $tiles wanted[expr {[llength $unnamed] ? ", not named u_tileN: $unnamed" : ""}]"
  set rows [expr {($tiles + 1) / 2}]
  set row_problems {}
  set west_edges {}
  set east_edges {}
  array set row_box {}
  for {set index 0} {$index < $tiles} {incr index} {
    if {![info exists tile_inst($index)]} {
      lappend row_problems "u_tile$index missing"
      continue
    }
    set inst $tile_inst($index)
    set box [box_um [$inst getBBox]]
    set tile_box($index) $box
    lassign $box x0 y0 x1 y1
    set west [expr {$index % 2 == 0}]
    set wanted [expr {$west ? "MY" : "R0"}]
    note [format "u_tile%d %s at (%.3f, %.3f) to (%.3f, %.3f)" $index [$inst getOrient] $x0 $y0 $x1 $y1]
    if {[$inst getOrient] ne $wanted} {
      lappend row_problems "u_tile$index is [$inst getOrient], not $wanted"
    }
    if {$west} {
      lappend west_edges $x1
    } else {
      lappend east_edges $x0
    }
    set row [expr {$index / 2}]
    if {[info exists row_box($row)]} {
      if {abs([lindex $row_box($row) 1] - $y0) > 0.001} {
        lappend row_problems "u_tile$index not level with its pair"
      }
    } else {
      set row_box($row) $box
    }
  }
  for {set index 0} {$index + 1 < $tiles} {incr index 2} {
    set pair [expr {$index + 1}]
    if {[info exists tile_box($index)] && [info exists tile_box($pair)]} {
      if {[lindex $tile_box($index) 2] >= [lindex $tile_box($pair) 0]} {
        lappend row_problems "u_tile$index is not west of u_tile$pair"
      }
    }
  }
  for {set row 1} {$row < $rows} {incr row} {
    if {[info exists row_box($row)] && [info exists row_box([expr {$row - 1}])]} {
      if {[lindex $row_box($row) 1] <= [lindex $row_box([expr {$row - 1}]) 3] - 0.001} {
        lappend row_problems "row $row is not north of row [expr {$row - 1}]"
      }
    }
  }
  set spine_ok [expr {[llength $west_edges] > 0 && [llength $east_edges] > 0}]
  if {$spine_ok} {
    set spine_x0 [tcl::mathfunc::max {*}$west_edges]
    set spine_x1 [tcl::mathfunc::min {*}$east_edges]
    if {$spine_x0 - [tcl::mathfunc::min {*}$west_edges] > 0.001 || [tcl::mathfunc::max {*}$east_edges] - $spine_x1 > 0.001} {
      lappend row_problems "the tiles' spine edges are not in line"
    }
    set spine_centre [expr {($spine_x0 + $spine_x1) / 2.0}]
    note [format "spine from %.3f to %.3f um, %.3f um wide, centre %.3f um" $spine_x0 $spine_x1 [expr {$spine_x1 - $spine_x0}] $spine_centre]
  }
  verdict [expr {[llength $row_problems] == 0 && $spine_ok}] "tile rows" \
    [expr {[llength $row_problems] ? [join $row_problems {; }] : "$tiles tiles in $rows rows, even tiles MY on the west, odd tiles R0 on the east"}]

  # Plain channels: between rows on each side, and from each tile's outer
  # edge to the strip that holds the core-port pins
  set channels {}
  set wide {}
  for {set row 1} {$row < $rows} {incr row} {
    foreach index [list [expr {2 * $row}] [expr {2 * $row + 1}]] {
      set below [expr {$index - 2}]
      if {[info exists tile_box($index)] && [info exists tile_box($below)]} {
        set gap [expr {[lindex $tile_box($index) 1] - [lindex $tile_box($below) 3]}]
        lappend channels $gap
        if {$gap > $channel_limit + 0.001} {
          lappend wide [format "u_tile%d to u_tile%d %.3f um" $below $index $gap]
        }
      }
    }
  }
  for {set index 0} {$index < $tiles} {incr index} {
    if {![info exists tile_box($index)]} {
      continue
    }
    if {$index % 2 == 0} {
      set edge_gap [expr {[lindex $tile_box($index) 0] - $die_x0}]
    } else {
      set edge_gap [expr {$die_x1 - [lindex $tile_box($index) 2]}]
    }
    set gap [expr {$edge_gap - $edge_strip}]
    lappend channels $gap
    if {$gap > $channel_limit + 0.001} {
      lappend wide [format "u_tile%d outer edge to the pin strip %.3f um" $index $gap]
    }
  }
  if {[info exists tile_box([expr {$tiles - 1}])]} {
    note [format "north margin above the last row %.3f um, foot under row 0 %.3f um (spine, not judged)" \
      [expr {$die_y1 - [lindex $tile_box([expr {$tiles - 1}]) 3]}] [expr {[lindex $tile_box(0) 1] - $die_y0}]]
  }
  verdict [expr {[llength $channels] > 0 && [llength $wide] == 0}] "channels" \
    [expr {[llength $wide] ? "wider than $channel_limit um: [join $wide {; }]" : [format "%d channels, widest %.3f um, limit %.1f um" [llength $channels] [tcl::mathfunc::max {*}$channels] $channel_limit]}]

  # PLL at the spine centre, its keep-out and its routing blockages
  if {$pll eq "NULL" || $pll eq ""} {
    verdict 0 "PLL placement" "no instance of $pll_master"
  } else {
    set pll_box [box_um [$pll getBBox]]
    lassign $pll_box px0 py0 px1 py1
    note [format "u_pll %s at (%.3f, %.3f) to (%.3f, %.3f)" [$pll getOrient] $px0 $py0 $px1 $py1]
    set pll_x [expr {($px0 + $px1) / 2.0}]
    set pll_y [expr {($py0 + $py1) / 2.0}]
    if {$spine_ok && [info exists tile_box(0)] && [info exists tile_box([expr {$tiles - 1}])]} {
      set rows_y [expr {([lindex $tile_box(0) 1] + [lindex $tile_box([expr {$tiles - 1}]) 3]) / 2.0}]
      set dx [expr {$pll_x - $spine_centre}]
      set dy [expr {$pll_y - $rows_y}]
      verdict [expr {abs($dx) <= $pll_centre_tolerance && abs($dy) <= $pll_centre_tolerance}] "PLL at the spine centre" \
        [format "centre (%.3f, %.3f) um, %.3f um across and %.3f um along from the centre of the rows, %.1f um accepted" \
          $pll_x $pll_y $dx $dy $pll_centre_tolerance]
      note [format "passage beside the PLL %.3f um west, %.3f um east" [expr {$px0 - $spine_x0}] [expr {$spine_x1 - $px1}]]
    } else {
      verdict 0 "PLL at the spine centre" "the spine or the rows are not known"
    }

    # Keep-out ring
    set pin_side [pin_edge $pll]
    verdict [expr {$pin_side eq "south"}] "PLL pin side" "signal pins on the $pin_side edge"
    set ring [list [expr {$px0 - $pll_keepout}] [expr {$py0 - $pll_keepout}] [expr {$px1 + $pll_keepout}] [expr {$py1 + $pll_keepout}]]
    lassign $ring rx0 ry0 rx1 ry1
    set intruders {}
    foreach inst [$block getInsts] {
      if {$inst eq $pll} {
        continue
      }
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      if {$x0 < $rx1 - 0.001 && $x1 > $rx0 + 0.001 && $y0 < $ry1 - 0.001 && $y1 > $ry0 + 0.001} {
        lappend intruders [plain_name [$inst getName]]
      }
    }
    verdict [expr {[llength $intruders] == 0}] "PLL keep-out" \
      [expr {[llength $intruders] ? "[llength $intruders] instances within $pll_keepout um: [lrange $intruders 0 9]" : "no instance within $pll_keepout um"}]
    set blockages [list $pll_box]
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft]} {
        lappend blockages [box_um [$blockage getBBox]]
      }
    }
    set open [uncovered_area $ring $blockages]
    verdict [expr {$open < 1e-6}] "PLL placement blockage" \
      [format "%.3f um2 of the %.0f um ring left open by hard placement blockages" $open $pll_keepout]

    # Routing blockages over the PLL, up to a band in front of its pins
    set target $pll_box
    set band_depth 0.0
    foreach iterm [$pll getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      lassign [box_um [$iterm getBBox]] ix0 iy0 ix1 iy1
      switch -- $pin_side {
        south { set band_depth [expr {max($band_depth, $iy1 - $py0)}] }
        north { set band_depth [expr {max($band_depth, $py1 - $iy0)}] }
        west { set band_depth [expr {max($band_depth, $ix1 - $px0)}] }
        east { set band_depth [expr {max($band_depth, $px1 - $ix0)}] }
      }
    }
    set band_depth [expr {$band_depth + $pll_pin_band}]
    switch -- $pin_side {
      south { lset target 1 [expr {$py0 + $band_depth}] }
      north { lset target 3 [expr {$py1 - $band_depth}] }
      west { lset target 0 [expr {$px0 + $band_depth}] }
      east { lset target 2 [expr {$px1 - $band_depth}] }
    }
    set open_layers {}
    foreach layer_name $pll_blocked_layers {
      set rects {}
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
          lappend rects [box_um $box]
        }
      }
      set open [uncovered_area $target $rects]
      if {$open > 1e-6} {
        lappend open_layers [format "%s %.3f um2" $layer_name $open]
      }
    }
    verdict [expr {[llength $open_layers] == 0}] "PLL routing blockages" \
      [expr {[llength $open_layers] ? "open over the PLL: [join $open_layers {, }]" : [format "%s blocked over the PLL beyond a %.3f um band at its pins" [join $pll_blocked_layers ,] $band_depth]}]
  }

  # Sides of the ports
  check_pin_sides cluster_pin_side
}

# Supply wiring on the layers given to supply
if {$level eq "tile"} {
  set supply_places [list $design_name [list $die_x0 $die_y0 $die_x1 $die_y1]]
} else {
  set supply_places {}
  for {set index 0} {$index < $tiles} {incr index} {
    if {[info exists tile_box($index)]} {
      lappend supply_places u_tile$index $tile_box($index)
    }
  }
}
check_supply_layers $supply_layers $supply_pad_limit $supply_places $supply_pending_key

# Routing layers of the flow
check_routing_layers $setup_file $top_signal_layer $design_name

# Scan chains
check_scan_chains $chain_count $chains_expected $synchronizer_pattern [expr {$level eq "cluster"}] \
  [expr {$level eq "cluster" ? 4 * $tiles : 0}]

puts "floorplan check: $items items, $failures failed, $listed listed in signoff/pending"
if {$failures > 0} {
  puts "floorplan check: FAILED"
  exit 1
}
if {$listed > 0} {
  puts "floorplan check: PASSED with $listed listed miss, see signoff/pending"
} else {
  puts "floorplan check: PASSED"
}
