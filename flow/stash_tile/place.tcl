# Tile read mux bands

# Every read mux gathers one bit from all four macro rows, so the placer
# puts it at mid-height, and the 1,024 read buses that cross the middle
# macro columns on M6 all cross there. Each bit's array mux, the merge of
# the two arrays and the write data register are held in a band at the
# height of the bit's port pins instead, so that the crossings spread over
# the tile's height as the pins do. A band is a strip in the middle of a
# logic column, and the cells keep the column that a first placement gave.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# Label each macro read output with its array and bit of the line
set labels {}
foreach inst [$block getInsts] {
  if {![regexp {^u_bank([0-7])\W+u_(low|high)\W} [$inst getName] -> bank half]} {
    continue
  }
  set array [expr {$bank / 4}]
  foreach iterm [$inst getITerms] {
    if {[regexp {^rd_out\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> bit] && [$iterm getNet] ne "NULL"} {
      dict set labels [$iterm getNet] [list $array [expr {$bit + ($half eq "high" ? 256 : 0)}]]
    }
  }
}

# Follow the labels forward through the logic of one array and bit, and
# stop at the merge of the two arrays and at registers
set bit_of {}
set frontier [dict keys $labels]
for {set level 0} {$level < 6 && [llength $frontier] > 0} {incr level} {
  set reached {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isInputSignal] && ![$master isBlock] && ![$master isSequential] && ![dict exists $bit_of $inst]} {
        dict lappend reached $inst [dict get $labels $net]
      }
    }
  }
  set frontier {}
  dict for {inst found} $reached {
    set found [lsort -unique $found]
    set bits [lsort -unique [lmap label $found {lindex $label 1}]]
    if {[llength $bits] != 1} {
      continue
    }
    dict set bit_of $inst [lindex $bits 0]
    if {[llength $found] > 1} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set labels [$iterm getNet] [lindex $found 0]
        lappend frontier [$iterm getNet]
      }
    }
  }
}

# Add the write data registers
foreach inst [$block getInsts] {
  if {[regexp {^u_slot_allocator\.alloc_data\[([0-9]+)\]} [$inst getName] -> bit]} {
    dict set bit_of $inst $bit
  }
}

# Logic columns between the macro columns: A between the scratchpad
# halves, B between the L2 halves
proc macro_box {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "place: no macro $name"
  }
  return [$inst getBBox]
}
set halo [expr {round([lindex $macro_halo 0] * $dbu)}]
set column(A) [list [expr {[[macro_box u_bank0.u_low.u_macro] xMax] + $halo}] \
  [expr {[[macro_box u_bank0.u_high.u_macro] xMin] - $halo}]]
set column(B) [list [expr {[[macro_box u_bank4.u_low.u_macro] xMax] + $halo}] \
  [expr {[[macro_box u_bank4.u_high.u_macro] xMin] - $halo}]]
set middle [expr {([[macro_box u_bank0.u_high.u_macro] xMax] + [[macro_box u_bank4.u_low.u_macro] xMin]) / 2}]

# Height of each bit: midway between its egress and core response pins
proc pin_height {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "place: no port $name"
  }
  set box [$bterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Sort the cells into bands, on the side that the first placement chose
set band_count 16
set band_height [expr {double([$core dy]) / $band_count}]
dict for {inst bit} $bit_of {
  if {[$inst getRegion] ne "NULL"} {
    continue
  }
  set height [expr {([pin_height "egr_rsp_data\[$bit\]"] + [pin_height "core_rsp_data\[$bit\]"]) / 2}]
  set band [expr {min($band_count - 1, max(0, int(($height - [$core yMin]) / $band_height)))}]
  lassign [$inst getLocation] x y
  set side [expr {$x < $middle ? "A" : "B"}]
  dict lappend members $band,$side $inst
}

# Size each strip for its cells at half density, centred in its column
set strip_density 0.5
set held 0
dict for {key insts} $members {
  lassign [split $key ,] band side
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set low [expr {[$core yMin] + round($band * $band_height)}]
  set high [expr {[$core yMin] + round(($band + 1) * $band_height)}]
  lassign $column($side) left right
  set width [expr {min($right - $left, round($area / $strip_density / ($high - $low)))}]
  set left [expr {($left + $right - $width) / 2}]
  set region [odb::dbRegion_create $block read_band_${side}_$band]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $low [expr {$left + $width}] $high
  foreach inst $insts {
    $region addInst $inst
    incr held
  }
}
puts [format "place: %d read mux and write data cells held in %d bands of %.1f um by bit" \
  $held $band_count [expr {$band_height / $dbu}]]

# Place again with the bands
global_placement -timing_driven -routability_driven -density $place_density
