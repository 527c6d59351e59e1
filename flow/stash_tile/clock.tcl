# Tile clock tree

set block [ord::get_db_block]

# Price clock wires as M5, where the tree is routed; the platform's figure
# (51 ohm/um) is nearly three times M5's and overbuilds the tree
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net. The tree builder would put the
# macros on a tree of their own, clocked well before the registers, which
# costs hold buffers at every macro input.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin [$pin getNet]
    $pin disconnect
  }
}
puts "clock: [expr {[llength $sram_clocks] / 2}] SRAM clock pins held off the tree"

# Build the register tree within the tile's 40 ps share of the skew budget
clock_tree_synthesis -max_skew 40 -sink_clustering_max_diameter 30

# Hang each SRAM on the leaf of the register nearest its clock pin, so that
# it is clocked with the registers that drive and read it
set register_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential]} {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      lappend register_clocks $clock_pin
    }
  }
}
foreach {pin net} $sram_clocks {
  set where [$pin getBBox]
  set best_distance 1e18
  foreach clock_pin $register_clocks {
    set box [$clock_pin getBBox]
    set distance [expr {abs([$box xMin] - [$where xMin]) + abs([$box yMin] - [$where yMin])}]
    if {$distance < $best_distance} {
      set best $clock_pin
      set best_distance $distance
    }
  }
  $pin connect [$best getNet]
  puts [format "clock: %s/clk on the leaf of %s, %.1f um away" [[$pin getInst] getName] \
    [[$best getInst] getName] [expr {$best_distance / 1000.0}]]
}
